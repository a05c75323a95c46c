# Metal-only ECO stage: make eco ECO=NAME applies eco/NAME/change.patch to a
# copy of the RTL and testbench, synthesizes the copy, maps the logic that
# changed onto the released layout's spares and routes it. The level comes
# from eco/NAME/settings.mk.

include tools/eco.mk

ECO ?=
ECO_THREADS := 4
ECO_REACH := 25
ECO_DIR := eco/$(ECO)
ECO_BUILD := build/eco/$(ECO)
ECO_STAMPS := $(ECO_BUILD)/stamps
ifneq ($(ECO),)
-include $(ECO_DIR)/settings.mk
endif

# the released layouts and netlists the ECO starts from
ECO_RELEASED_BUILD ?= build/flow
ECO_RELEASED := $(ECO_RELEASED_BUILD)/$(ECO_LEVEL)/orfs/results/asap7/$(ECO_LEVEL)/base
ECO_RELEASED_SYNTH := $(ECO_RELEASED_BUILD)/$(ECO_LEVEL)/synth/netlist.v
ECO_TOP_BUILD := $(ECO_RELEASED_BUILD)/alf_top
ECO_TOP_RELEASED := $(ECO_TOP_BUILD)/orfs/results/asap7/alf_top/base
ECO_STRIPE_SIGNOFF ?= $(ECO_RELEASED_BUILD)/alf_stripe/signoff

ECO_SRC := $(ECO_BUILD)/src
ECO_START := $(ECO_BUILD)/released
ECO_RESULTS := $(ECO_BUILD)/orfs/results/asap7/$(ECO_LEVEL)/base
ECO_LOGS := $(ECO_BUILD)/orfs/logs/asap7/$(ECO_LEVEL)/base
ECO_FINAL := $(ECO_RESULTS)/6_final
ECO_PLATFORM := build/platform/asap7
ECO_NLDM := $(ECO_PLATFORM)/lib/NLDM
ECO_MEMORIES := fakeram_256x128 fakeram7_128x64 fakeram7_256x32
ECO_CELL_LIBS = $(foreach vt,RVT LVT,$(foreach name,$(SYNTH_LIB_NAMES),$(ECO_NLDM)/asap7sc7p5t_$(subst %,$(vt),$(name))))

# level settings: the partition with its memories, the top with the
# partition's views as the released top took them
ifeq ($(ECO_LEVEL),alf_top)
ECO_STRIPE_VIEWS := $(ECO_TOP_BUILD)/stripe
ECO_MACRO_LIBS = $(ECO_STRIPE_VIEWS)/alf_stripe_slow.lib
ECO_RTL = $(shell python3 flow/alf_top/rtl_files.py $(ECO_SRC)/rtl 2>/dev/null)
ECO_CLOCKS := core_clk,fab_clk
ECO_RESETS := core_rst_n=0,fab_rst_n=0
ECO_LEVEL_ARGS = TOP_BUILD=$(abspath $(ECO_TOP_BUILD)) SDC_FILE=$(CURDIR)/constraints/alf_top.sdc \
	TOP_STRIPE_LEF=$(abspath $(ECO_STRIPE_VIEWS)/alf_stripe.lef) TOP_STRIPE_SLOW_LIB=$(abspath $(ECO_STRIPE_VIEWS)/alf_stripe_slow.lib) \
	TOP_STRIPE_FAST_LIB=$(abspath $(ECO_STRIPE_VIEWS)/alf_stripe_fast.lib) TOP_STRIPE_GDS=$(abspath $(ECO_STRIPE_VIEWS)/alf_stripe.gds) \
	TOP_STRIPE_NETLIST=$(abspath $(ECO_STRIPE_VIEWS)/alf_stripe.v)
$(ECO_STAMPS)/synth.done: SYNTH_MACRO_LIBS = $(ECO_MACRO_LIBS)
$(ECO_STAMPS)/synth.done: SYNTH_LEFS = $(ECO_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L,$(ECO_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ECO_STRIPE_VIEWS)/alf_stripe.lef
else
ECO_MACRO_LIBS = $(foreach memory,$(ECO_MEMORIES),$(ECO_NLDM)/$(memory).lib)
ECO_RTL = $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(ECO_LEVEL).json 2>/dev/null))
ECO_CLOCKS := core_clk
ECO_RESETS := rst_n=0
ECO_LEVEL_ARGS = BUILD_DIR=$(CURDIR)/$(ECO_BUILD)/flow
endif
ECO_LIBS = $(ECO_CELL_LIBS) $(ECO_MACRO_LIBS)

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(ECO_LEVEL)/config.mk \
	WORK_HOME=$(CURDIR)/$(ECO_BUILD)/orfs OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(ECO_THREADS) $(ECO_LEVEL_ARGS)

.PHONY: eco eco-guard eco-source eco-synth eco-points eco-map eco-layout eco-timing eco-views eco-top-gds eco-configs eco-check \
	eco-check-slvt eco-check-scan eco-check-equiv eco-check-routed eco-check-flat eco-signoff eco-selftest eco-clean

eco-guard:
	@test -n "$(ECO)" || { echo "eco: name the change, as in make eco ECO=NAME"; exit 1; }
	@test -f $(ECO_DIR)/change.patch || { echo "eco: $(ECO_DIR)/change.patch is missing"; exit 1; }
	@test -n "$(filter $(ECO_LEVEL),alf_stripe alf_top)" || { echo "eco: $(ECO_DIR)/settings.mk names no level"; exit 1; }

# the patched copy of the RTL and testbench
eco-source: $(ECO_STAMPS)/source.done
$(ECO_STAMPS)/source.done: $(ECO_DIR)/change.patch $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv) | eco-guard
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) $(ECO_STAMPS)
	cp -r rtl tb $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_DIR)/change.patch
	touch $@

# synthesis of the copy with the release's settings
eco-synth: $(ECO_STAMPS)/synth.done
$(ECO_STAMPS)/synth.done: SYNTH_THREADS = $(ECO_THREADS)
$(ECO_STAMPS)/synth.done: $(ECO_STAMPS)/source.done tools/synth.tcl tools/tools.mk constraints/$(ECO_LEVEL).sdc
	rm -rf $(ECO_BUILD)/synth && mkdir -p $(ECO_BUILD)/synth
	$(call synthesize,$(ECO_LEVEL),$(ECO_RTL),constraints/$(ECO_LEVEL).sdc,$(ECO_BUILD)/synth)
	python3 scripts/count_slvt.py $(ECO_BUILD)/synth/netlist.v
	$(call synth_summary,$(ECO_BUILD)/synth)
	touch $@

# the released layout, copied, and what the mapping needs of it
$(ECO_STAMPS)/released.done: | eco-guard
	@test -f $(ECO_RELEASED)/6_final.odb || { echo "eco: no released layout at $(ECO_RELEASED)"; exit 1; }
	rm -rf $(ECO_START) && mkdir -p $(ECO_START) $(ECO_STAMPS)
	cp $(addprefix $(ECO_RELEASED)/6_final.,odb def sdc spef v gds) $(ECO_START)/
	cp $(ECO_RELEASED_SYNTH) $(ECO_START)/synth.v
	ECO_DB=$(ECO_START)/6_final.odb ECO_INVENTORY=$(ECO_BUILD)/inventory \
		$(call layout_script,flow/eco/inventory.tcl) > $(ECO_START)/inventory.log 2>&1 || { tail -5 $(ECO_START)/inventory.log; exit 1; }
	grep -h 'FLW-0960' $(ECO_START)/inventory.log
	touch $@

# the registers, outputs and pins whose logic changed
eco-points: $(ECO_STAMPS)/points.done
$(ECO_STAMPS)/points.done: $(ECO_STAMPS)/synth.done $(ECO_STAMPS)/released.done tools/eco_points.py
	rm -rf $(ECO_BUILD)/points && mkdir -p $(ECO_BUILD)/points
	$(call eco_points,$(ECO_BUILD)/points,$(ECO_LEVEL),$(ECO_CLOCKS),$(ECO_START)/synth.v,$(ECO_BUILD)/synth/netlist.v,$(ECO_LIBS))
	touch $@

# the changed logic cut at released signals, mapped onto the spares within
# reach, and each gate given the nearest free spare of its master
eco-map: $(ECO_STAMPS)/map.done
$(ECO_STAMPS)/map.done: $(ECO_STAMPS)/points.done scripts/eco_netlist.py tools/eco_map.tcl
	rm -rf $(ECO_BUILD)/cones $(ECO_BUILD)/assign
	python3 scripts/eco_netlist.py cones --libs $(ECO_LIBS) --new $(ECO_BUILD)/synth/netlist.v --layout $(ECO_BUILD)/inventory/layout.v \
		--points $(ECO_BUILD)/points/points.tsv --inventory $(ECO_BUILD)/inventory --reach $(ECO_REACH) --out $(ECO_BUILD)/cones
	$(call eco_map,$(ECO_BUILD)/cones,$(ECO_CELL_LIBS))
	python3 scripts/eco_netlist.py assign --libs $(ECO_LIBS) --cones $(ECO_BUILD)/cones --mapped $(ECO_BUILD)/cones/mapped.v \
		--inventory $(ECO_BUILD)/inventory --reach $(ECO_REACH) --name $(subst -,_,$(ECO)) --out $(ECO_BUILD)/assign
	touch $@

# the edits and their routes on the released routed database, every cell
# and filler where it was, then the final database, netlist, parasitics and
# the GDS merged as the flow's final stage merges it
eco-layout: $(ECO_STAMPS)/layout.done
$(ECO_STAMPS)/layout.done: $(ECO_STAMPS)/map.done flow/eco/apply.tcl
	rm -rf $(ECO_BUILD)/orfs && mkdir -p $(ECO_RESULTS)
	cp $(ECO_START)/6_final.odb $(ECO_RESULTS)/6_0_released.odb
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/6_0_released.sdc
	ECO_EDITS=$(CURDIR)/$(ECO_BUILD)/assign/edits.tcl \
		$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/apply.tcl RUN_LOG_NAME_STEM=6_0_eco > /dev/null
	grep -h 'FLW-096[123]' $(ECO_LOGS)/6_0_eco.log
	grep -q 'FLW-0963.* with 0 router violations' $(ECO_LOGS)/6_0_eco.log
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) do-6_final.sdc do-6_report > $(ECO_BUILD)/final.log 2>&1 || { tail -5 $(ECO_BUILD)/final.log; exit 1; }
	$(ECO_ORFS) do-gds > $(ECO_BUILD)/gds.log 2>&1 || { tail -5 $(ECO_BUILD)/gds.log; exit 1; }
	test -s $(ECO_FINAL).gds
	python3 scripts/count_slvt.py $(ECO_FINAL).def $(ECO_FINAL).v
	touch $@

# worst slack of the released and the changed layout on their own
# extraction, setup and hold at SS and FF
eco-timing: $(ECO_STAMPS)/timing.done
$(ECO_STAMPS)/timing.done: $(ECO_STAMPS)/layout.done flow/eco/timing.tcl
	rm -rf $(ECO_BUILD)/timing && mkdir -p $(ECO_BUILD)/timing
	for stage in released:$(ECO_START)/6_final eco:$(ECO_FINAL); do \
		name=$${stage%%:*}; base=$${stage#*:}; \
		env DB=$$base.odb SPEF=$$base.spef SDC=constraints/$(ECO_LEVEL).sdc PLATFORM_DIR=$(ECO_PLATFORM) \
			MACRO_LIBS_SLOW='$(ECO_TIMING_SLOW)' MACRO_LIBS_FAST='$(ECO_TIMING_FAST)' REPORTS=$(ECO_BUILD)/timing STAGE=$$name \
			$(call layout_script,flow/eco/timing.tcl) > $(ECO_BUILD)/timing/$$name.log 2>&1 || { tail -5 $(ECO_BUILD)/timing/$$name.log; exit 1; }; \
	done
	paste $(ECO_BUILD)/timing/released_summary.txt $(ECO_BUILD)/timing/eco_summary.txt | awk '{ print $$1, $$2, $$4 }'
	touch $@

# the partition's timing views, one corner a session, as the flow writes them
ECO_VIEWS := $(ECO_BUILD)/views
eco-views: $(ECO_STAMPS)/views.done
$(ECO_STAMPS)/views.done: $(ECO_STAMPS)/layout.done flow/write_views.tcl
	rm -rf $(ECO_VIEWS) && mkdir -p $(ECO_VIEWS)
	{ echo 'set alf_mode func'; grep -v '^set_driving_cell' constraints/$(ECO_LEVEL).sdc; } > $(ECO_VIEWS)/views.sdc
	for corner in slow typical fast; do \
		lef=; if [ $$corner = slow ]; then lef=LEF_OUT=$(ECO_VIEWS)/$(ECO_LEVEL).lef; fi; \
		env DB=$(ECO_FINAL).odb SPEF=$(ECO_FINAL).spef VIEW_SDC=$(ECO_VIEWS)/views.sdc PLATFORM_DIR=$(ECO_PLATFORM) \
			CORNER=$$corner LIB_OUT=$(ECO_VIEWS)/$(ECO_LEVEL)_$$corner.lib $$lef \
			$(call layout_script,flow/write_views.tcl) > $(ECO_VIEWS)/$$corner.log 2>&1 || exit 1; \
	done
	cp $(ECO_FINAL).gds $(ECO_VIEWS)/$(ECO_LEVEL).gds
	cp $(ECO_FINAL).v $(ECO_VIEWS)/$(ECO_LEVEL).v
	cp $(ECO_FINAL).spef $(ECO_VIEWS)/$(ECO_LEVEL).spef
	touch $@

# for a partition change, the released top merged again with the changed
# partition's GDS
ECO_TOP := $(ECO_BUILD)/top
ECO_TOP_RESULTS := $(ECO_TOP)/orfs/results/asap7/alf_top/base
eco-top-gds: $(ECO_STAMPS)/top_gds.done
$(ECO_STAMPS)/top_gds.done: $(ECO_STAMPS)/views.done
	rm -rf $(ECO_TOP) && mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP)/orfs/logs/asap7/alf_top/base
	cp $(addprefix $(ECO_TOP_RELEASED)/6_final.,odb def sdc v) $(ECO_TOP_RESULTS)/
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/alf_top/config.mk \
		WORK_HOME=$(CURDIR)/$(ECO_TOP)/orfs OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(ECO_THREADS) TOP_BUILD=$(abspath $(ECO_TOP_BUILD)) \
		SDC_FILE=$(CURDIR)/constraints/alf_top.sdc TOP_STRIPE_LEF=$(abspath $(ECO_VIEWS)/alf_stripe.lef) \
		TOP_STRIPE_SLOW_LIB=$(abspath $(ECO_VIEWS)/alf_stripe_slow.lib) TOP_STRIPE_FAST_LIB=$(abspath $(ECO_VIEWS)/alf_stripe_fast.lib) \
		TOP_STRIPE_GDS=$(abspath $(ECO_VIEWS)/alf_stripe.gds) do-gds > $(ECO_TOP)/gds.log 2>&1 || { tail -5 $(ECO_TOP)/gds.log; exit 1; }
	test -s $(ECO_TOP_RESULTS)/6_final.gds
	touch $@

# whole-run sign-off configurations of the changed level, and for a
# partition change of the top on the changed partition
ECO_CONFIGS := $(ECO_BUILD)/config
ECO_CONFIG_ARGS = --name $(ECO) --level $(ECO_LEVEL) --build $(ECO_BUILD) --source $(ECO_SRC) \
	--top-released $(ECO_TOP_RELEASED) --top-views $(ECO_TOP_BUILD)/stripe --top-synth $(ECO_TOP_BUILD)/synth/netlist.v \
	--stripe-signoff $(ECO_STRIPE_SIGNOFF) --out $(ECO_CONFIGS)
eco-configs: $(ECO_STAMPS)/configs.done $(if $(filter alf_stripe,$(ECO_LEVEL)),$(ECO_STAMPS)/top_config.done)
$(ECO_STAMPS)/configs.done: $(ECO_STAMPS)/layout.done $(if $(filter alf_stripe,$(ECO_LEVEL)),$(ECO_STAMPS)/views.done) scripts/eco_config.py
	mkdir -p $(ECO_CONFIGS)
	python3 scripts/eco_config.py $(ECO_CONFIG_ARGS)
	signoff validate $(ECO_CONFIGS)/$(ECO_LEVEL).toml
	touch $@

$(ECO_STAMPS)/top_config.done: $(ECO_STAMPS)/top_gds.done scripts/eco_config.py
	mkdir -p $(ECO_CONFIGS)
	python3 scripts/eco_config.py $(ECO_CONFIG_ARGS) --part top
	signoff validate $(ECO_CONFIGS)/alf_top.toml
	touch $@

eco: eco-configs $(ECO_STAMPS)/timing.done
	python3 scripts/eco_report.py $(ECO_BUILD)

# the own checks that the change touches: no SLVT cell, the scan shift on
# the changed netlist, the changed netlist proved equal to the patched RTL,
# and at the top the reserved tracks and signal layers
eco-check-slvt: $(ECO_STAMPS)/layout.done
	python3 scripts/count_slvt.py $(ECO_FINAL).v $(ECO_FINAL).def

# the proof runs in two steps: the resynthesized netlist against the patched
# RTL, as make equiv proves a level, then the ECO's netlist against the
# resynthesized one; a proof of the ECO's netlist against the RTL at once
# found no relation between the registers in 25 minutes
eco-check-equiv: SYNTH_MACRO_LIBS = $(ECO_MACRO_LIBS)
eco-check-equiv: $(ECO_STAMPS)/layout.done
	EQUIV_THREADS=$(ECO_THREADS) $(call prove_equal,$(ECO_LEVEL),$(ECO_CLOCKS),$(ECO_RTL),$(ECO_BUILD)/synth/netlist.v,$(ECO_BUILD)/synth/stages,$(ECO_BUILD)/equiv_rtl,$(ECO_REF_ARGS))
	$(call eco_equiv,$(ECO_BUILD)/equiv_eco,$(ECO_LEVEL),$(ECO_CLOCKS),$(ECO_RESETS),$(ECO_BUILD)/synth/netlist.v,$(ECO_FINAL).v,$(ECO_LIBS))

ifeq ($(ECO_LEVEL),alf_top)
ECO_REF_ARGS := --blackbox alf_stripe
ECO_TIMING_SLOW = $(ECO_STRIPE_VIEWS)/alf_stripe_slow.lib
ECO_TIMING_FAST = $(ECO_STRIPE_VIEWS)/alf_stripe_fast.lib
ECO_CHECKS := eco-check-slvt eco-check-equiv eco-check-scan eco-check-routed

eco-check-scan: TOP_PLACE_LOG = $(ECO_TOP_BUILD)/orfs/logs/asap7/alf_top/base/3_3_place_gp.log
eco-check-scan: SYNTH_THREADS = $(ECO_THREADS)
eco-check-scan: $(ECO_STAMPS)/layout.done
	rm -rf $(ECO_BUILD)/scan && mkdir -p $(ECO_BUILD)/scan
	python3 scripts/cell_models.py $(ECO_PLATFORM)/verilog/stdcell $(ECO_BUILD)/scan/cells.v
	python3 flow/alf_top/stripe_stub.py $(ECO_STRIPE_VIEWS)/alf_stripe.v $(ECO_BUILD)/scan/stripe_stub.v
	$(call top_scan_chains,$(ECO_BUILD)/scan/chains.sv)
	$(call simulate,top_scan_shift_tb,$(ECO_BUILD)/scan/chains.sv flow/alf_top/scan_shift_tb.sv $(ECO_FINAL).v $(ECO_BUILD)/scan/stripe_stub.v $(ECO_BUILD)/scan/cells.v,,$(ECO_BUILD)/scan/scan.log)
	grep '^scan:' $(ECO_BUILD)/scan/scan.log
	grep -q '^SCAN PASS' $(ECO_BUILD)/scan/scan.log

eco-check-routed: $(ECO_STAMPS)/layout.done
	TOP_PLAN=$(ECO_TOP_BUILD)/floorplan/plan.tcl TOP_DB=$(ECO_FINAL).odb \
		$(call layout_script,flow/alf_top/routed_check.tcl) > $(ECO_BUILD)/routed_check.log 2>&1 \
		|| { grep -h 'FLW-09[25]\|ERROR' $(ECO_BUILD)/routed_check.log | head -30; exit 1; }
	grep -h 'FLW-092[01]\|FLW-095[12]' $(ECO_BUILD)/routed_check.log
else
ECO_REF_ARGS :=
ECO_TIMING_SLOW = $(ECO_MACRO_LIBS)
ECO_TIMING_FAST = $(ECO_MACRO_LIBS)
ECO_CHECKS := eco-check-slvt eco-check-equiv eco-check-scan

eco-check-scan: $(ECO_STAMPS)/layout.done
	rm -rf $(ECO_BUILD)/scan && mkdir -p $(ECO_BUILD)/scan
	python3 scripts/cell_models.py $(ECO_PLATFORM)/verilog/stdcell $(ECO_BUILD)/scan/cells.v
	flops=$$(grep -cE '^ *SDFHx[0-9]+_ASAP7_75t_[RL] ' $(ECO_FINAL).v) && \
		$(call simulate,scan_shift_tb,flow/scan_shift_tb.sv $(ECO_FINAL).v $(ECO_BUILD)/scan/cells.v $(SCAN_MODELS),SCAN_FLOPS=$$flops,$(ECO_BUILD)/scan/scan.log)
	grep '^scan:' $(ECO_BUILD)/scan/scan.log
	grep -q '^SCAN PASS' $(ECO_BUILD)/scan/scan.log
endif

eco-check: SYNTH_THREADS = $(ECO_THREADS)
eco-check:
	status=0; \
	for check in $(ECO_CHECKS); do \
		$(MAKE) --no-print-directory $$check ECO=$(ECO) ECO_RELEASED_BUILD=$(ECO_RELEASED_BUILD) SYNTH_THREADS=$(ECO_THREADS) || status=1; \
	done; \
	exit $$status

# flat timing across the hierarchy on what the ECO's sign-off runs judged:
# the top's netlist and extraction of its run with the partition's of its
# own run, or of the released one for a top change; both modes at SS and FF
eco-check-flat: TOP_SIGNOFF_OUT = $(ECO_SIGNOFF)/alf_top
eco-check-flat: TOP_STRIPE_SIGNOFF = $(if $(filter alf_stripe,$(ECO_LEVEL)),$(ECO_SIGNOFF)/alf_stripe,$(ECO_STRIPE_SIGNOFF))
eco-check-flat:
	test -s $(TOP_SIGNOFF_OUT)/report.json && test -s $(TOP_STRIPE_SIGNOFF)/report.json
	mkdir -p $(ECO_BUILD)/flat
	status=0; \
	$(foreach run,slow:SS fast:FF,$(foreach mode,func shift,\
		$(call top_flat_run,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run))),$(mode),$(ECO_BUILD)/flat/$(mode)_$(word 1,$(subst :, ,$(run))).log,); \
		grep -h 'FLW-0940' $(ECO_BUILD)/flat/$(mode)_$(word 1,$(subst :, ,$(run))).log || exit 1; \
		grep -q 'FLW-0941.*flat: slack met' $(ECO_BUILD)/flat/$(mode)_$(word 1,$(subst :, ,$(run))).log || status=1; \
	)) \
	exit $$status

# whole sign-off runs of the changed level and, for a partition change, of
# the top on it, then flat timing; the top's run needs the partition's report
# An ECO's configurations carry the level's name, so a recording run would
# put the ECO's figures in the release's rows of runs/signoff.csv. The stage
# refuses --record, and fails and puts the file back if a run changed it.
ECO_SIGNOFF := $(ECO_BUILD)/signoff
ECO_SIGNOFF_THREADS ?= $(ECO_THREADS)
ECO_SIGNOFF_ARGS ?=
ECO_RECORD := runs/signoff.csv

ifneq ($(filter --record%,$(ECO_SIGNOFF_ARGS)),)
$(error eco: an ECO's sign-off never records, since $(ECO_RECORD) holds the release's figures)
endif

eco-signoff: $(ECO_STAMPS)/configs.done $(if $(filter alf_stripe,$(ECO_LEVEL)),$(ECO_STAMPS)/top_config.done)
	mkdir -p $(ECO_SIGNOFF)
	cp $(ECO_RECORD) $(ECO_SIGNOFF)/record.csv
	status=0; \
	signoff run $(ECO_CONFIGS)/$(ECO_LEVEL).toml --out $(ECO_SIGNOFF)/$(ECO_LEVEL) -j $(ECO_SIGNOFF_THREADS) $(ECO_SIGNOFF_ARGS) \
		> $(ECO_SIGNOFF)/$(ECO_LEVEL).log 2>&1 || status=1; \
	tail -1 $(ECO_SIGNOFF)/$(ECO_LEVEL).log; \
	if [ $(ECO_LEVEL) = alf_stripe ]; then \
		signoff run $(ECO_CONFIGS)/alf_top.toml --out $(ECO_SIGNOFF)/alf_top -j $(ECO_SIGNOFF_THREADS) $(ECO_SIGNOFF_ARGS) \
			> $(ECO_SIGNOFF)/alf_top.log 2>&1 || status=1; \
		tail -1 $(ECO_SIGNOFF)/alf_top.log; \
	fi; \
	if ! cmp -s $(ECO_RECORD) $(ECO_SIGNOFF)/record.csv; then \
		cp $(ECO_SIGNOFF)/record.csv $(ECO_RECORD); \
		echo "eco: a sign-off run changed $(ECO_RECORD), which is put back"; status=1; \
	fi; \
	$(MAKE) --no-print-directory eco-check-flat ECO=$(ECO) ECO_RELEASED_BUILD=$(ECO_RELEASED_BUILD) || status=1; \
	for level in $(ECO_LEVEL) $(if $(filter alf_stripe,$(ECO_LEVEL)),alf_top); do \
		python3 scripts/clock_contract.py --contract $(CLOCK_CONTRACT) --level $$level --report $(ECO_SIGNOFF)/$$level/report.json || status=1; \
	done; \
	exit $$status

# the stage's own checks each fail on a bad input: the mapping stops on a
# change that asks for more spares than the clusters within reach hold, the
# routing check on a round that left a router violation, and the proof of
# the ECO's netlist on a copy in which one taken spare has another function;
# the last two need a finished ECO, named by ECO
ECO_SELFTEST := build/eco/selftest
eco-selftest: $(ECO_STAMPS)/layout.done
	rm -rf $(ECO_SELFTEST) && mkdir -p $(ECO_SELFTEST)
	! $(MAKE) --no-print-directory eco-map ECO=too_many ECO_RELEASED_BUILD=$(ECO_RELEASED_BUILD) > $(ECO_SELFTEST)/too_many.log 2>&1
	grep -h '^eco: the change needs' $(ECO_SELFTEST)/too_many.log | cut -c1-160
	{ grep -v 'FLW-0963' $(ECO_LOGS)/6_0_eco.log; echo '[INFO FLW-0963] eco: saved 6_1_fill.odb with 2 router violations and 0 antenna violations'; } \
		> $(ECO_SELFTEST)/route.log
	! grep -q 'FLW-0963.* with 0 router violations' $(ECO_SELFTEST)/route.log
	spare=$$(python3 -c 'import json, sys; print(next(item["spare"] for item in json.load(open(sys.argv[1]))["spares"] if item["master"].startswith(("AND2", "OR2"))))' \
		$(ECO_BUILD)/assign/assign.json) && \
		sed -E "s/^( *)(AND2|OR2)(x[0-9]+_ASAP7_75t_[RL]) $$spare /\1XOR2x2_ASAP7_75t_R $$spare /" $(ECO_FINAL).v > $(ECO_SELFTEST)/wrong.v && \
		! cmp -s $(ECO_FINAL).v $(ECO_SELFTEST)/wrong.v
	! $(call eco_equiv,$(ECO_SELFTEST)/equiv,$(ECO_LEVEL),$(ECO_CLOCKS),$(ECO_RESETS),$(ECO_BUILD)/synth/netlist.v,$(ECO_SELFTEST)/wrong.v,$(ECO_LIBS))
	@echo "eco-selftest: the mapping, routing and proof checks of the stage fail on their bad inputs"

eco-clean:
	rm -rf $(ECO_BUILD)
