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
	WORK_HOME=$(CURDIR)/$(BUILD)/orfs BUILD_DIR=$(CURDIR)/$(BUILD) OPENROAD_EXE=$(LAYOUT_EXE) DONT_USE_CELLS='$(DONT_USE_CELLS)'

.PHONY: all setup synth floorplan place report equiv picture early check-floorplan check-selftest clean-flow FORCE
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
	grep -h 'FLOW-040' $(BUILD)/synth/synth.log
	touch $@

# floorplan: outline, macros, pins, scan flops, taps and power grid
floorplan: $(STAMPS)/floorplan.done
$(STAMPS)/floorplan.inputs: $(STAMPS)/synth.done FORCE
	$(call inputs,$(BUILD)/synth/netlist.v constraints/$(LEVEL).sdc $(CONFIG) flow/floorplan.py flow/pdn.tcl flow/scan_swap.tcl flow/dont_use.tcl flow/write_def.tcl)
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.inputs
	rm -rf $(BUILD)/orfs $(BUILD)/floorplan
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
	$(call inputs,$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(CONFIG) flow/scan_stitch.tcl flow/dont_use.tcl)
$(STAMPS)/place.done: $(STAMPS)/place.inputs
	rm -f $(RESULTS)/3_*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call save_def,3_5_place_dp)
	$(ORFS) do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	$(call save_def,3_place)
	touch $@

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

# the two checks must each fail on a bad input, and for that input's fault
check-selftest: $(STAMPS)/place.done
	mkdir -p $(BUILD)/selftest
	printf 'module bad (input a, output y);\n  INVx1_ASAP7_75t_SL u_bad (.A(a), .Y(y));\nendmodule\n' > $(BUILD)/selftest/slvt.v
	! python3 scripts/count_slvt.py $(BUILD)/selftest/slvt.v > $(BUILD)/selftest/slvt.log
	grep -q ': 1 instances, 1 SLVT' $(BUILD)/selftest/slvt.log
	sed -e '/u_ctu_luma_2[./]u_ram/s/ S ;/ N ;/' $(RESULTS)/3_place.def > $(BUILD)/selftest/flipped.def
	! python3 scripts/check_floorplan.py --config $(CONFIG) --plan $(BUILD)/floorplan/plan.json \
		--def $(BUILD)/selftest/flipped.def --lef-dir $(PLATFORM_DIR)/lef > $(BUILD)/selftest/flipped.log
	grep -q '^FAIL macro u_ctu_luma_2: orientation R0' $(BUILD)/selftest/flipped.log
	grep -q '^FAIL macro u_ctu_luma_2 pin edge' $(BUILD)/selftest/flipped.log
	@echo "check-selftest: both checks fail on their bad inputs"

# every database the flow saves is also written as DEF, and counted for SLVT
define save_def
	RESULTS=$(RESULTS) STAGE=$(1) PLATFORM_DIR=$(PLATFORM_DIR) $(call layout_script,flow/write_def.tcl)
	python3 scripts/count_slvt.py $(RESULTS)/$(1).def
endef

clean-flow:
	rm -rf $(BUILD)

# the top level through placement
include flow/alf_top/top.mk
