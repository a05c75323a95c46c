SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
LEVEL := alf_stripe
BUILD ?= build/flow/$(LEVEL)
STAMPS := $(BUILD)/stamps
PLATFORM_DIR := build/platform/asap7
MEMORIES := fakeram_256x128 fakeram7_128x64 fakeram7_256x32

# the platform's config.mk sets DONT_USE_CELLS itself, so the flow's list goes on
# the command line; DFFHQx4 and the low-edge flops have no scan twin
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_*

include tools/tools.mk

# the RTL files of a level are the ones its sign-off design file lists
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(LEVEL).json 2>/dev/null)
STRIPE_RTL ?= $(RTL_FILES)
CONFIG := flow/$(LEVEL)/config.mk
RESULTS := $(BUILD)/orfs/results/asap7/$(LEVEL)/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(CONFIG) \
	WORK_HOME=$(CURDIR)/$(BUILD)/orfs BUILD_DIR=$(CURDIR)/$(BUILD) OPENROAD_EXE=$(LAYOUT_EXE) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	$(LAYOUT_FLOW_ARGS)

.PHONY: all setup synth floorplan place cts report-cts grt report-grt route final report-final views stripe-handoff check-scan check-slvt check-layout check-figures check-reset-x check-reset-x-final stripe-signoff signoff release check-selftest-final picture-routed report equiv picture early check-floorplan check-selftest clean-flow FORCE
all: report check-floorplan

# a stage reruns when the content of its inputs changes: each stage's .inputs
# file holds their checksums and is rewritten only when one of them differs
define inputs
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1); printf '%s\n' $(2); } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

# platform without SLVT
setup: $(STAMPS)/setup.done
$(STAMPS)/setup.inputs: FORCE
	$(call inputs,scripts/setup_platform.py,$(FLOW_HOME) $$(find $(FLOW_HOME)/platforms/asap7 -type f -printf '%P:%s\n' | sort | sha256sum))
$(STAMPS)/setup.done: $(STAMPS)/setup.inputs
	python3 scripts/setup_platform.py --dest $(PLATFORM_DIR)
	touch $@

# synthesis
synth: $(STAMPS)/synth.done
$(STAMPS)/synth.inputs: $(STAMPS)/setup.done FORCE
	@test -n "$(STRIPE_RTL)" || { echo "synth: no RTL files for $(LEVEL)"; exit 1; }
	$(call inputs,$(STRIPE_RTL) constraints/$(LEVEL).sdc tools/synth.tcl tools/tools.mk,'$(DONT_USE_CELLS)' $(SYNTH_THREADS) $(SYNTH_VTS))
$(STAMPS)/synth.done: $(STAMPS)/synth.inputs
	rm -rf $(BUILD)/synth && mkdir -p $(BUILD)/synth
	$(call synthesize,$(LEVEL),$(STRIPE_RTL),constraints/$(LEVEL).sdc,$(BUILD)/synth)
	python3 scripts/count_slvt.py $(BUILD)/synth/netlist.v
	$(call synth_summary,$(BUILD)/synth)
	touch $@

# floorplan: outline, macros, pins, scan flops, taps and power grid
floorplan: $(STAMPS)/floorplan.done
$(STAMPS)/floorplan.inputs: $(STAMPS)/synth.done FORCE
	$(call inputs,$(BUILD)/synth/netlist.v constraints/$(LEVEL).sdc $(CONFIG) flow/floorplan.py flow/memory_sites.tcl flow/pdn.tcl flow/post_pdn.tcl flow/rail_vias.tcl flow/memory_vias.tcl flow/scan_swap.tcl flow/dont_use.tcl flow/write_def.tcl)
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.inputs
	rm -rf $(BUILD)/orfs $(BUILD)/floorplan $(addprefix $(STAMPS)/,$(addsuffix .*,place cts grt route final views report))
	python3 flow/floorplan.py $(CONFIG) $(PLATFORM_DIR) $(BUILD)/floorplan
	mkdir -p $(RESULTS)
	cp $(BUILD)/synth/netlist.v $(RESULTS)/1_2_yosys.v
	cp constraints/$(LEVEL).sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	$(call save_def,2_floorplan)
	touch $@

# placement: global placement, scan stitching, port buffers, repair and
# legalisation; 3_place is the database after the timing repair that follows
place: $(STAMPS)/place.done
$(STAMPS)/place.inputs: $(STAMPS)/floorplan.done FORCE
	$(call inputs,$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(CONFIG) flow/scan_stitch.tcl flow/dont_use.tcl \
		flow/global_place.tcl flow/spare_cells.tcl scripts/spare_plan.py)
$(STAMPS)/place.done: $(STAMPS)/place.inputs
	rm -f $(RESULTS)/3_* $(addprefix $(STAMPS)/,$(addsuffix .*,cts grt route final views report))
	python3 scripts/spare_plan.py --level $(LEVEL) --config $(CONFIG) --netlist $(BUILD)/synth/netlist.v \
		--plan $(BUILD)/floorplan/plan.json --lef-dir $(PLATFORM_DIR)/lef --out $(BUILD)/floorplan/spares.tcl
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call save_def,3_5_place_dp)
	$(ORFS) do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	$(call save_def,3_place)
	touch $@

# clock tree: the registers' tree, the memories' branch, and setup and hold
# repaired with propagated clocks
cts: $(STAMPS)/cts.done
$(STAMPS)/cts.inputs: $(STAMPS)/place.done FORCE
	$(call inputs,$(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(CONFIG) constraints/$(LEVEL).sdc \
		flow/cts_detach.tcl flow/clock_cells.tcl flow/clock_distribution.tcl flow/clock_tap_balance.tcl flow/route_layers.tcl flow/cts_macro_branch.tcl flow/post_cts.tcl flow/scan_restitch.tcl flow/memory_hold_margin.tcl \
		flow/spare_clocks.tcl $(LAYOUT_HOOKS),"$(LAYOUT_FLOW_ARGS)")
$(STAMPS)/cts.done: $(STAMPS)/cts.inputs
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_* $(addprefix $(STAMPS)/,$(addsuffix .*,grt route final views))
	$(ORFS) do-4_1_cts do-4_cts
	$(call save_def,4_cts)
	touch $@

# clock arrivals and timing after the tree, from placement parasitics
report-cts: $(STAMPS)/cts.done
	mkdir -p $(BUILD)/reports
	DB=$(RESULTS)/4_cts.odb SDC=constraints/$(LEVEL).sdc PLATFORM_DIR=$(PLATFORM_DIR) REPORTS=$(BUILD)/reports \
		STAGE=cts PARASITICS=placement $(call layout_script,flow/report_clock.tcl) > $(BUILD)/reports/cts_clock.log
	DB=$(RESULTS)/4_cts.odb SDC=constraints/$(LEVEL).sdc PLATFORM_DIR=$(PLATFORM_DIR) REPORTS=$(BUILD)/reports \
		STAGE=cts PARASITICS=placement $(call layout_script,flow/report_timing.tcl) > $(BUILD)/reports/cts_timing.log
	cat $(BUILD)/reports/cts_clock_summary.txt $(BUILD)/reports/cts_summary.txt

# global routing with its repairs; detailed routing waits until this stage
# shows no overflow and timing close to met
grt: $(STAMPS)/grt.done
$(STAMPS)/grt.inputs: $(STAMPS)/cts.done FORCE
	$(call inputs,$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(CONFIG) flow/pre_global_route.tcl flow/route_layers.tcl \
		flow/post_global_route.tcl flow/memory_hold_margin.tcl)
$(STAMPS)/grt.done: $(STAMPS)/grt.inputs
	rm -f $(RESULTS)/5_* $(RESULTS)/6_* $(addprefix $(STAMPS)/,$(addsuffix .*,route final views))
	$(ORFS) do-5_1_grt
	$(call save_def,5_1_grt)
	touch $@

report-grt: $(STAMPS)/grt.done
	mkdir -p $(BUILD)/reports
	for script in report_clock report_timing; do \
		DB=$(RESULTS)/5_1_grt.odb GUIDES=$(RESULTS)/route.guide SDC=constraints/$(LEVEL).sdc PLATFORM_DIR=$(PLATFORM_DIR) \
			REPORTS=$(BUILD)/reports STAGE=grt PARASITICS=global_routing \
			$(call layout_script,flow/$$script.tcl) > $(BUILD)/reports/grt_$$script.log || exit 1; \
	done
	$(call route_summary,$(BUILD)/orfs/logs/asap7/$(LEVEL)/base/5_1_grt.log)
	cat $(BUILD)/reports/grt_clock_summary.txt $(BUILD)/reports/grt_summary.txt

# detailed routing with antenna repair, then filler cells
route: $(STAMPS)/route.done
$(STAMPS)/route.inputs: $(STAMPS)/grt.done FORCE
	$(call inputs,$(RESULTS)/5_1_grt.odb $(RESULTS)/route.guide $(CONFIG))
$(STAMPS)/route.done: $(STAMPS)/route.inputs
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route* $(RESULTS)/6_* $(addprefix $(STAMPS)/,$(addsuffix .*,final views))
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call save_def,5_route)
	touch $@

# final database, netlist and extraction, then the GDS merged with the
# cells' layouts; the kit ships the memories as abstracts only, so they stay
# empty cells in the GDS
final: $(STAMPS)/final.done
$(STAMPS)/final.inputs: $(STAMPS)/route.done FORCE
	$(call inputs,$(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(CONFIG))
$(STAMPS)/final.done: $(STAMPS)/final.inputs
	rm -f $(RESULTS)/6_* $(addprefix $(STAMPS)/,$(addsuffix .*,views))
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) do-gds
	python3 scripts/count_slvt.py $(RESULTS)/6_final.def $(RESULTS)/6_final.v
	mkdir -p $(BUILD)/reports
	$(call spare_check,6_final) --report $(BUILD)/reports/spares.rpt
	touch $@

# clock arrivals and timing of the routed partition, from its extraction
report-final: $(STAMPS)/final.done
	mkdir -p $(BUILD)/reports
	for script in report_clock report_timing; do \
		DB=$(RESULTS)/6_final.odb SPEF_SLOW=$(RESULTS)/6_final.spef SPEF_FAST=$(RESULTS)/6_final.spef \
			SDC=constraints/$(LEVEL).sdc PLATFORM_DIR=$(PLATFORM_DIR) REPORTS=$(BUILD)/reports STAGE=final PARASITICS=spef \
			$(call layout_script,flow/$$script.tcl) > $(BUILD)/reports/final_$$script.log || exit 1; \
	done
	cat $(BUILD)/reports/final_clock_summary.txt $(BUILD)/reports/final_summary.txt

# views for the top: each corner's Liberty in a session of its own, since
# with several corners loaded every view takes the slow clock-to-output, from
# the func-mode constraints without the port drivers, which the top gives
# itself; the abstract comes from the slow session
VIEWS := $(BUILD)/views
views: $(STAMPS)/views.done
$(STAMPS)/views.inputs: $(STAMPS)/final.done FORCE
	$(call inputs,$(RESULTS)/6_final.odb $(RESULTS)/6_final.spef constraints/$(LEVEL).sdc flow/write_views.tcl)
$(STAMPS)/views.done: $(STAMPS)/views.inputs
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	{ echo 'set alf_mode func'; grep -v '^set_driving_cell' constraints/$(LEVEL).sdc; } > $(VIEWS)/views.sdc
	for corner in slow typical fast; do \
		lef=; if [ $$corner = slow ]; then lef=LEF_OUT=$(VIEWS)/$(LEVEL).lef; fi; \
		env DB=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final.spef VIEW_SDC=$(VIEWS)/views.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
			CORNER=$$corner LIB_OUT=$(VIEWS)/$(LEVEL)_$$corner.lib $$lef \
			$(call layout_script,flow/write_views.tcl) > $(VIEWS)/$$corner.log 2>&1 || exit 1; \
	done
	grep -h 'FLW-0930' $(VIEWS)/slow.log
	touch $@

# the partition's views for the top's layout, at fixed paths
HANDOFF := build/stripe_handoff
HANDOFF_FILES := $(addprefix $(HANDOFF)/$(LEVEL),.gds .lef _slow.lib _typical.lib _fast.lib .v .spef .sdc)
stripe-handoff: $(HANDOFF_FILES)
$(HANDOFF)/$(LEVEL).gds: $(STAMPS)/final.done
	mkdir -p $(HANDOFF) && cp $(RESULTS)/6_final.gds $@
$(HANDOFF)/$(LEVEL).v: $(STAMPS)/final.done
	mkdir -p $(HANDOFF) && cp $(RESULTS)/6_final.v $@
$(HANDOFF)/$(LEVEL).spef: $(STAMPS)/final.done
	mkdir -p $(HANDOFF) && cp $(RESULTS)/6_final.spef $@
$(HANDOFF)/$(LEVEL).sdc: $(STAMPS)/final.done
	mkdir -p $(HANDOFF) && cp $(RESULTS)/6_final.sdc $@
$(HANDOFF)/$(LEVEL).lef: $(STAMPS)/views.done
	mkdir -p $(HANDOFF) && cp $(VIEWS)/$(notdir $@) $@
$(HANDOFF)/$(LEVEL)_%.lib: $(STAMPS)/views.done
	mkdir -p $(HANDOFF) && cp $(VIEWS)/$(notdir $@) $@

# the routed partition's own checks: a scan shift through every chain in the
# simulator with the kit's cell models, no SLVT cell, the floorplan and
# layers, and the clock and IR figures of the whole sign-off run
SCAN_MODELS := $(foreach memory,$(MEMORIES),tb/models/$(memory).sv)
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_CORES ?= 12
SIGNOFF_ARGS ?=

check-scan: $(STAMPS)/final.done
	rm -rf $(BUILD)/scan && mkdir -p $(BUILD)/scan
	python3 scripts/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $(BUILD)/scan/cells.v
	flops=$$(grep -cE '^ *SDFHx[0-9]+_ASAP7_75t_[RL] ' $(RESULTS)/6_final.v) && \
		$(call simulate,scan_shift_tb,flow/scan_shift_tb.sv $(RESULTS)/6_final.v $(BUILD)/scan/cells.v $(SCAN_MODELS),SCAN_FLOPS=$$flops,$(BUILD)/scan/scan.log)
	grep '^scan:' $(BUILD)/scan/scan.log
	grep -q '^SCAN PASS' $(BUILD)/scan/scan.log

check-slvt: $(STAMPS)/final.done
	python3 scripts/count_slvt.py $(RESULTS)/6_final.v $(RESULTS)/6_final.def

check-layout: $(STAMPS)/final.done
	mkdir -p $(BUILD)/reports
	python3 scripts/check_floorplan.py --config $(CONFIG) --plan $(BUILD)/floorplan/plan.json \
		--def $(RESULTS)/6_final.def --lef-dir $(PLATFORM_DIR)/lef | tee $(BUILD)/reports/check_layout.log

check-figures:
	python3 scripts/check_signoff_figures.py $(SIGNOFF_OUT)/report.json

# the partition from the RTL to GDS and its views, the whole sign-off run, and
# the own checks; each of them runs, and the target fails if any does
stripe-signoff: stripe-handoff
	mkdir -p $(BUILD)/reports
	status=0; \
	signoff run signoff/$(LEVEL).toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) > $(BUILD)/reports/signoff.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|N/A|OPEN|ERROR|SIGNOFF)' $(BUILD)/reports/signoff.log || status=1; \
	for check in check-scan check-slvt check-layout check-figures check-clock-contract; do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# four-state simulation of both levels from reset: no control output unknown
check-reset-x:
	scripts/reset_x_check.sh --out build/reset_x alf_stripe alf_top

# every level from a clean checkout: the partition, then the top on the
# partition's views, each with a whole sign-off run that writes its figures to
# runs/signoff.csv, and every own check; the target fails if any of them does
SIGNOFF_RECORD ?= --record
signoff:
	status=0; \
	$(MAKE) --no-print-directory stripe-signoff SIGNOFF_ARGS='$(SIGNOFF_RECORD) $(SIGNOFF_ARGS)' || status=1; \
	$(MAKE) --no-print-directory check-reset-x || status=1; \
	$(MAKE) --no-print-directory top-signoff TOP_SIGNOFF_ARGS='$(SIGNOFF_RECORD) $(TOP_SIGNOFF_ARGS)' || status=1; \
	$(MAKE) --no-print-directory check-reset-x-final || status=1; \
	exit $$status

# the same with sign-off's release bars, which compare every figure with
# runs/signoff.csv and so can't record it: a run of make signoff must have
# recorded the figures of the same design first
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_RECORD= SIGNOFF_ARGS=--release TOP_SIGNOFF_ARGS=--release

# the own checks of the routed partition each fail on a bad input, and for
# that input's fault
check-selftest-final: $(STAMPS)/final.done
	rm -rf $(BUILD)/selftest_final && mkdir -p $(BUILD)/selftest_final
	python3 scripts/scan_fault.py $(RESULTS)/6_final.v $(BUILD)/selftest_final/misordered.v
	python3 scripts/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $(BUILD)/selftest_final/cells.v
	flops=$$(grep -cE '^ *SDFHx[0-9]+_ASAP7_75t_[RL] ' $(RESULTS)/6_final.v) && \
		! $(call simulate,scan_shift_tb,flow/scan_shift_tb.sv $(BUILD)/selftest_final/misordered.v $(BUILD)/selftest_final/cells.v $(SCAN_MODELS),SCAN_FLOPS=$$flops,$(BUILD)/selftest_final/scan.log)
	grep -q '^SCAN FAIL' $(BUILD)/selftest_final/scan.log
	sed -e '0,/ NEW M6 /s// NEW M7 /' $(RESULTS)/6_final.def > $(BUILD)/selftest_final/m7.def
	! python3 scripts/check_floorplan.py --config $(CONFIG) --plan $(BUILD)/floorplan/plan.json \
		--def $(BUILD)/selftest_final/m7.def --lef-dir $(PLATFORM_DIR)/lef > $(BUILD)/selftest_final/m7.log
	grep -q "^FAIL layers used: .*above M6: \['M7'\]" $(BUILD)/selftest_final/m7.log
	printf '{"figures": {"clock_skew_ns": 0.02, "clock_latency_ns": 0.3, "ir_drop_pct": 1.4}}\n' > $(BUILD)/selftest_final/ir.json
	! python3 scripts/check_signoff_figures.py $(BUILD)/selftest_final/ir.json > $(BUILD)/selftest_final/ir.log
	grep -q '^FAIL static IR drop' $(BUILD)/selftest_final/ir.log
	printf '{"figures": {"clock_skew_ns": 0.02, "ir_drop_pct": 0.4}}\n' > $(BUILD)/selftest_final/latency.json
	! python3 scripts/check_signoff_figures.py $(BUILD)/selftest_final/latency.json > $(BUILD)/selftest_final/latency.log
	grep -q '^FAIL register insertion delay: the report has no figure' $(BUILD)/selftest_final/latency.log
	@echo "check-selftest-final: the scan, layout and figure checks fail on their bad inputs"

# picture of the routed partition
picture-routed: $(STAMPS)/final.done
	mkdir -p $(BUILD)/reports
	DEF=$(RESULTS)/6_final.def IMAGE=$(BUILD)/reports/routed.png RESOLUTION=0.5 PLATFORM_DIR=$(PLATFORM_DIR) \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl

# placed timing at the slow corner; the stage fails on a constraint that
# matches nothing, an unconstrained endpoint or a supply shape that is not joined
report: $(STAMPS)/report.done
$(STAMPS)/report.inputs: $(STAMPS)/place.done FORCE
	$(call inputs,$(RESULTS)/3_place.odb constraints/$(LEVEL).sdc flow/report_place.tcl)
$(STAMPS)/report.done: $(STAMPS)/report.inputs
	mkdir -p $(BUILD)/reports
	RESULTS=$(RESULTS) REPORTS=$(BUILD)/reports SDC=constraints/$(LEVEL).sdc PLATFORM_DIR=$(PLATFORM_DIR) \
		$(call layout_script,flow/report_place.tcl) > $(BUILD)/reports/place.log
	! grep -E 'not found|does nothing' $(BUILD)/reports/place.log
	! grep . $(BUILD)/reports/place_check_setup.rpt
	cat $(BUILD)/reports/place_summary.txt
	touch $@

# the placed design and the flow's settings against the floorplan and scan targets
check-floorplan: $(STAMPS)/place.done
	mkdir -p $(BUILD)/reports
	python3 scripts/check_floorplan.py --config $(CONFIG) --plan $(BUILD)/floorplan/plan.json \
		--def $(RESULTS)/3_place.def --lef-dir $(PLATFORM_DIR)/lef | tee $(BUILD)/reports/check_floorplan.log

# the placed netlist proved equal to the RTL, with scan held off
equiv: $(STAMPS)/place.done
	mkdir -p $(BUILD)/equiv
	RESULTS=$(RESULTS) NETLIST=$(BUILD)/equiv/placed.v $(call layout_script,flow/write_netlist.tcl)
	python3 scripts/count_slvt.py $(BUILD)/equiv/placed.v
	$(call prove_equal,$(LEVEL),core_clk,$(STRIPE_RTL),$(BUILD)/equiv/placed.v,$(BUILD)/synth/stages,$(BUILD)/equiv/proof)

# picture of the placed partition
picture: $(STAMPS)/place.done
	mkdir -p $(BUILD)/reports
	DEF=$(RESULTS)/3_place.def IMAGE=$(BUILD)/reports/place.png PLATFORM_DIR=$(PLATFORM_DIR) \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl

# constraints and taps of the placed partition, judged by sign-off's early run
early: $(STAMPS)/place.done
	signoff run signoff/$(LEVEL).toml --early $(RESULTS)/3_place.def

# the own checks of the placed partition each fail on a bad input, and for that input's fault
check-selftest: $(STAMPS)/place.done
	mkdir -p $(BUILD)/selftest
	$(MAKE) --no-print-directory check-clock-stages-selftest
	$(MAKE) --no-print-directory check-clock-contract-selftest
	printf 'module bad (input a, output y);\n  INVx1_ASAP7_75t_SL u_bad (.A(a), .Y(y));\nendmodule\n' > $(BUILD)/selftest/slvt.v
	! python3 scripts/count_slvt.py $(BUILD)/selftest/slvt.v > $(BUILD)/selftest/slvt.log
	grep -q ': 1 instances, 1 SLVT' $(BUILD)/selftest/slvt.log
	sed -e '/u_ctu_luma_2[./]u_ram/s/ S ;/ N ;/' $(RESULTS)/3_place.def > $(BUILD)/selftest/flipped.def
	! python3 scripts/check_floorplan.py --config $(CONFIG) --plan $(BUILD)/floorplan/plan.json \
		--def $(BUILD)/selftest/flipped.def --lef-dir $(PLATFORM_DIR)/lef > $(BUILD)/selftest/flipped.log
	grep -q '^FAIL macro u_ctu_luma_2: orientation R0' $(BUILD)/selftest/flipped.log
	grep -q '^FAIL macro u_ctu_luma_2 pin edge' $(BUILD)/selftest/flipped.log
	python3 -c "import json, sys; plan = json.load(open(sys.argv[1])); plan['memory_sites'][0]['box'][2] += 1.0; json.dump(plan, open(sys.argv[2], 'w'))" \
		$(BUILD)/floorplan/plan.json $(BUILD)/selftest/sites.json
	! python3 scripts/check_floorplan.py --config $(CONFIG) --plan $(BUILD)/selftest/sites.json \
		--def $(RESULTS)/3_place.def --lef-dir $(PLATFORM_DIR)/lef > $(BUILD)/selftest/sites.log
	grep -q '^FAIL memory sites at 18.360 1.080: .*within 0.5 um of' $(BUILD)/selftest/sites.log
	DB=$(RESULTS)/2_floorplan.odb $(call layout_script,flow/rail_vias_selftest.tcl) > $(BUILD)/selftest/rails.log 2>&1
	grep -q '^rails selftest: the check failed as it should' $(BUILD)/selftest/rails.log
	DB=$(RESULTS)/2_floorplan.odb $(call layout_script,flow/memory_vias_selftest.tcl) > $(BUILD)/selftest/memory_vias.log 2>&1
	grep -q '^memory vias selftest: the check failed as it should' $(BUILD)/selftest/memory_vias.log
	DB=$(RESULTS)/3_place.odb $(call layout_script,flow/scan_restitch_selftest.tcl) > $(BUILD)/selftest/scan_restitch.log 2>&1
	grep -q '^scan restitch selftest: the check failed as it should' $(BUILD)/selftest/scan_restitch.log
	sed -e 's/^\( *- spare_0_0 \)[A-Za-z0-9_]*/\1INVx1_ASAP7_75t_R/' $(RESULTS)/3_place.def > $(BUILD)/selftest/spares.def
	! python3 scripts/spare_check.py --plan $(BUILD)/floorplan/spares.json --def $(BUILD)/selftest/spares.def \
		--lef-dir $(PLATFORM_DIR)/lef --stage selftest > $(BUILD)/selftest/spares.log
	grep -q '^FAIL spares alf_stripe selftest: spare_0_0: INVx1_ASAP7_75t_R at .*, inserted as' $(BUILD)/selftest/spares.log
	@echo "check-selftest: the SLVT, floorplan, memory site, rail via, memory via, scan re-stitch and spare checks fail on their bad inputs"

# every database the flow saves is also written as DEF, and counted for SLVT
define save_def
	RESULTS=$(RESULTS) STAGE=$(1) PLATFORM_DIR=$(PLATFORM_DIR) $(call layout_script,flow/write_def.tcl)
	python3 scripts/count_slvt.py $(RESULTS)/$(1).def
	$(if $(filter 2_%,$(1)),,$(call spare_check,$(1)))
endef

# the spares of a saved stage against the plan: none resized, moved or used
spare_check = python3 scripts/spare_check.py --plan $(BUILD)/floorplan/spares.json --def $(RESULTS)/$(1).def \
	--lef-dir $(PLATFORM_DIR)/lef --stage $(1)

clean-flow:
	rm -rf $(BUILD)

# the top level, and its drop at a bump pattern
include flow/alf_top/top.mk
include flow/alf_top/bumps.mk

# the four-state check on the routed netlists of both levels, with the kit's
# cell models
RESET_X_FINAL := build/reset_x_final
check-reset-x-final: $(STAMPS)/final.done $(TOP_STAMPS)/final.done
	rm -rf $(RESET_X_FINAL) && mkdir -p $(RESET_X_FINAL)
	python3 scripts/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $(RESET_X_FINAL)/cells.v
	scripts/reset_x_check.sh --out $(RESET_X_FINAL) --netlist "$(RESULTS)/6_final.v $(RESET_X_FINAL)/cells.v $(SCAN_MODELS)" alf_stripe
	scripts/reset_x_check.sh --out $(RESET_X_FINAL) \
		--netlist "$(TOP_FINAL).v $(TOP_BUILD)/stripe/alf_stripe.v $(RESET_X_FINAL)/cells.v $(SCAN_MODELS)" alf_top

# the check fails on the routed partition with its pix_ready port buffer left
# without a driver
check-reset-x-final-selftest: $(STAMPS)/final.done
	rm -rf $(RESET_X_FINAL)_selftest && mkdir -p $(RESET_X_FINAL)_selftest
	python3 scripts/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $(RESET_X_FINAL)_selftest/cells.v
	python3 -c "import re, sys; text, count = re.subn(r'(\(\.A\()[^)]*(\),\s*\.Y\(pix_ready\)\))', r'\1pix_ready_open\2', open(sys.argv[1]).read()); \
		sys.exit('no pix_ready port buffer') if count != 1 else open(sys.argv[2], 'w').write(text)" \
		$(RESULTS)/6_final.v $(RESET_X_FINAL)_selftest/open_ready.v
	! scripts/reset_x_check.sh --out $(RESET_X_FINAL)_selftest \
		--netlist "$(RESET_X_FINAL)_selftest/open_ready.v $(RESET_X_FINAL)_selftest/cells.v $(SCAN_MODELS)" alf_stripe \
		> $(RESET_X_FINAL)_selftest/check.log
	grep -q 'unknown ready in reset: pix x' $(RESET_X_FINAL)_selftest/alf_stripe/run.log
	@echo "check-reset-x-final-selftest: the check fails on a routed netlist with an undriven ready"

# each level's built clock latency, sign-off's clock arrivals on the routed
# extraction, against the stated latency and its band
CLOCK_CONTRACT := constraints/clock_latency.json
.PHONY: check-clock-contract check-clock-contract-selftest
check-clock-contract:
	python3 scripts/clock_contract.py --contract $(CLOCK_CONTRACT) --level $(LEVEL) --report $(SIGNOFF_OUT)/report.json

# the partition's mean clock arrival at SS and FF on its routed layout, on the
# flow's extraction and on sign-off's, as the latency contract counts it
report-clock-arrival: $(STAMPS)/final.done
	for corner in SS FF; do \
		libs="$$(ls $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_RVT_$${corner}_nldm_*.lib* $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_$${corner}_nldm_*.lib* | grep -v FAKE) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib"; \
		for spef in $(RESULTS)/6_final.spef $(SIGNOFF_OUT)/parasitics/$$corner.spef; do \
			env ARRIVAL_LIBS="$$libs" ARRIVAL_DB=$(RESULTS)/6_final.odb ARRIVAL_SDC=constraints/$(LEVEL).sdc ARRIVAL_SPEF=$$spef \
				ARRIVAL_CORNER=$$corner ARRIVAL_CLOCKS=core_clk $(call layout_script,flow/clock_arrival.tcl) 2>&1 \
				| grep 'FLW-0937' | sed "s|$$| ($$spef)|" || exit 1; \
		done; \
	done

# the check passes on the stated figures themselves and fails on a figure
# just outside the band and on a report without one
check-clock-contract-selftest:
	rm -rf $(BUILD)/clock_contract_selftest && mkdir -p $(BUILD)/clock_contract_selftest
	for shift in 0 10.5 drop; do \
		python3 scripts/clock_contract.py --contract $(CLOCK_CONTRACT) --level alf_top --stated-report $$shift \
			> $(BUILD)/clock_contract_selftest/$$shift.json || exit 1; \
	done
	python3 scripts/clock_contract.py --contract $(CLOCK_CONTRACT) --level alf_top --report $(BUILD)/clock_contract_selftest/0.json
	! python3 scripts/clock_contract.py --contract $(CLOCK_CONTRACT) --level alf_top --report $(BUILD)/clock_contract_selftest/10.5.json
	! python3 scripts/clock_contract.py --contract $(CLOCK_CONTRACT) --level alf_top --report $(BUILD)/clock_contract_selftest/drop.json
	@echo "check-clock-contract-selftest: the contract check fails on a latency outside the band and on a missing figure"

# one clock stage of each buffer on M4 to M7 at SS and FF, alone and between
# ground lines, and the clock gate's; each layer is a block of its own
CLOCK_STAGES := build/clock_stages
CLOCK_STAGE_LAYERS := M4 M5 M6 M7
.PHONY: report-clock-stages check-clock-stages-selftest
report-clock-stages: $(STAMPS)/setup.done
	for layer in $(CLOCK_STAGE_LAYERS); do \
		rm -rf $(CLOCK_STAGES)/$$layer && mkdir -p $(CLOCK_STAGES)/$$layer; \
		PLATFORM_DIR=$(PLATFORM_DIR) LAYER=$$layer WORK=$(CLOCK_STAGES)/$$layer \
			$(call layout_script,flow/clock_stages.tcl) > $(CLOCK_STAGES)/$$layer/run.log 2>&1 || exit 1; \
	done
	python3 scripts/clock_stages.py --lib-dir $(PLATFORM_DIR)/lib/NLDM --table $(CLOCK_STAGES)/clock_stages.tsv \
		$(foreach layer,$(CLOCK_STAGE_LAYERS),$(CLOCK_STAGES)/$(layer)/clock_stages.tsv) > $(CLOCK_STAGES)/summary.txt
	cat $(CLOCK_STAGES)/summary.txt

# the stage report stops when a stage wire leaves the layer under test, here
# with the router free to use M2 to M7 for M5
check-clock-stages-selftest: $(STAMPS)/setup.done
	rm -rf $(CLOCK_STAGES)/selftest && mkdir -p $(CLOCK_STAGES)/selftest
	! PLATFORM_DIR=$(PLATFORM_DIR) LAYER=M5 ROUTE_LAYERS=M2-M7 WORK=$(CLOCK_STAGES)/selftest \
		$(call layout_script,flow/clock_stages.tcl) > $(CLOCK_STAGES)/selftest/run.log 2>&1
	grep -Eq 'clock stages: [A-Za-z0-9_]+ has [0-9.]+ um on M[0-9]' $(CLOCK_STAGES)/selftest/run.log
	test ! -e $(CLOCK_STAGES)/selftest/clock_stages.tsv
	@echo "check-clock-stages-selftest: the report stops on a stage wire off the layer under test"


# the hand-off views of both levels
include flow/handoff.mk

# cell counts by unit and the memories' clock lead
include flow/cells.mk

# worst paths of the luma filter, the memory read and the top's links, and the spine's cross-section
include flow/hard_places.mk

# metal-only ECOs on the released layouts, with make eco ECO=NAME
include flow/eco/eco.mk
