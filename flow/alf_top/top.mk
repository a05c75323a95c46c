# Layout of alf_top through placement. The main Makefile includes this file;
# it also runs alone: make -f flow/alf_top/top.mk top-report

ifndef LAYOUT_EXE
include tools/tools.mk
endif
include tools/top_layout.mk
include tools/top_eco.mk

FLOW_HOME ?= /opt/orfs/flow
TOP_DIR := flow/alf_top
TOP_BUILD ?= build/flow/alf_top
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_PLATFORM := build/platform/asap7
TOP_RESULTS := $(TOP_BUILD)/orfs/results/asap7/alf_top/base
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_IMAGE := doc/images/alf_top_placed.png

# constraints, and the partition's views: the routed partition's own views
# from its hand-off (TOP_VIEWS_FROM = routed), stand-in ones from its ports and
# budget (stand-in), ones written from its placed database (placed), or any
# others given by name
TOP_SDC ?= constraints/alf_top.sdc
TOP_VIEWS_FROM ?= routed
TOP_STRIPE_HANDOFF ?= build/stripe_handoff
TOP_STRIPE_DB ?= build/flow/alf_stripe/orfs/results/asap7/alf_stripe/base/3_place.odb
TOP_VIEW_DIR := $(TOP_BUILD)/$(if $(filter placed,$(TOP_VIEWS_FROM)),views_placed,$(if $(filter routed,$(TOP_VIEWS_FROM)),stripe,views))
TOP_STRIPE_LEF ?= $(TOP_VIEW_DIR)/alf_stripe.lef
TOP_STRIPE_SLOW_LIB ?= $(TOP_VIEW_DIR)/alf_stripe_slow.lib
TOP_STRIPE_FAST_LIB ?= $(TOP_VIEW_DIR)/alf_stripe_fast.lib
TOP_STRIPE_GDS ?= $(TOP_BUILD)/stripe/alf_stripe.gds
TOP_STRIPE_NETLIST ?= $(TOP_BUILD)/stripe/alf_stripe.v
TOP_VIEWS := $(TOP_STRIPE_LEF) $(TOP_STRIPE_SLOW_LIB) $(TOP_STRIPE_FAST_LIB)
TOP_VIEW_STAMP := $(if $(filter $(TOP_BUILD)/views/%,$(TOP_VIEWS)),$(TOP_STAMPS)/views.done) \
	$(if $(filter $(TOP_BUILD)/views_placed/%,$(TOP_VIEWS)),$(TOP_STAMPS)/placed_views.done) \
	$(if $(filter $(TOP_BUILD)/stripe/%,$(TOP_VIEWS)),$(TOP_STAMPS)/routed_views.done)

TOP_THREADS := 4
TOP_STRIPE_MEMORIES := fakeram_256x128 fakeram7_128x64 fakeram7_256x32
TOP_STRIPE_OUTLINE := $(shell sed -n 's/^export TOP_STRIPE_OUTLINE *= *//p' $(TOP_DIR)/config.mk)
TOP_CORNER_LIBS = $(filter-out %_FAKE.lib,$(wildcard $(foreach vt,RVT LVT,$(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_*.lib*))) \
	$(foreach memory,$(TOP_STRIPE_MEMORIES),$(TOP_PLATFORM)/lib/NLDM/$(memory).lib)
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_*
TOP_RTL_DIR ?= rtl
TOP_RTL = $(shell python3 $(TOP_DIR)/rtl_files.py $(TOP_RTL_DIR))

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(TOP_DIR)/config.mk \
	WORK_HOME=$(CURDIR)/$(TOP_BUILD)/orfs OPENROAD_EXE=$(LAYOUT_EXE) DONT_USE_CELLS='$(TOP_DONT_USE)' \
	SDC_FILE=$(CURDIR)/$(TOP_SDC) TOP_BUILD=$(CURDIR)/$(TOP_BUILD) TOP_STRIPE_LEF=$(abspath $(TOP_STRIPE_LEF)) \
	TOP_STRIPE_SLOW_LIB=$(abspath $(TOP_STRIPE_SLOW_LIB)) TOP_STRIPE_FAST_LIB=$(abspath $(TOP_STRIPE_FAST_LIB)) \
	TOP_STRIPE_GDS=$(abspath $(TOP_STRIPE_GDS)) TOP_STRIPE_NETLIST=$(abspath $(TOP_STRIPE_NETLIST)) $(TOP_LAYOUT_FLOW_ARGS)

.PHONY: top-routed-views top-views top-placed-views top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final \
	top-check-slvt top-check-routed top-scan top-scan-partitions top-flat top-scan-enable top-budgets top-budgets-selftest top-hold-correlation top-check-selftest top-picture-routed top-signoff top-report top-image top-check top-clean TOP_FORCE

# A stage reruns when the content of its inputs changes: its .inputs file
# holds their checksums and is rewritten only when one of them differs.
define top_inputs
	@mkdir -p $(TOP_STAMPS)
	@for file in $(1); do test -f $$file || { echo "top: $$file is missing"; exit 1; }; done
	@{ sha256sum $(1); printf '%s\n' $(2); } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

# one DEF for each saved database of a stage
define top_defs
	for stage in $(1); do \
		STAGE_DB=$(TOP_RESULTS)/$$stage.odb STAGE_DEF=$(TOP_RESULTS)/$$stage.def \
			$(call layout_script,$(TOP_DIR)/write_def.tcl) > $(TOP_BUILD)/logs/def_$$stage.log 2>&1 || exit 1; \
		case $$stage in \
			2_*) ;; \
			*) $(call top_spare_check,$$stage) || exit 1 ;; \
		esac; \
	done
endef

# the spares of a saved stage against the plan: none resized, moved or used
top_spare_check = python3 scripts/spare_check.py --plan $(TOP_BUILD)/floorplan/spares.json --def $(TOP_RESULTS)/$(1).def \
	--lef-dir $(TOP_PLATFORM)/lef --stage $(1)

# the routed partition's views, netlist, parasitics and GDS, copied from its
# hand-off so that a new hand-off during a run changes nothing under it
TOP_STRIPE_FILES := alf_stripe.lef alf_stripe_slow.lib alf_stripe_fast.lib alf_stripe_typical.lib alf_stripe.gds \
	alf_stripe.v alf_stripe.spef
top-routed-views: $(TOP_STAMPS)/routed_views.done
$(TOP_STAMPS)/routed_views.inputs: TOP_FORCE
	$(call top_inputs,$(addprefix $(TOP_STRIPE_HANDOFF)/,$(TOP_STRIPE_FILES)))
$(TOP_STAMPS)/routed_views.done: $(TOP_STAMPS)/routed_views.inputs
	rm -rf $(TOP_BUILD)/stripe && mkdir -p $(TOP_BUILD)/stripe
	cp $(addprefix $(TOP_STRIPE_HANDOFF)/,$(TOP_STRIPE_FILES)) $(TOP_BUILD)/stripe/
	touch $@

# stand-in partition views from the partition's ports and budget
top-views: $(TOP_STAMPS)/views.done
$(TOP_STAMPS)/views.inputs: TOP_FORCE
	$(call top_inputs,$(TOP_RTL_DIR)/alf_stripe.sv $(TOP_RTL_DIR)/alf_pkg.sv $(TOP_DIR)/stripe_stand_in.py,$(TOP_STRIPE_OUTLINE))
$(TOP_STAMPS)/views.done: $(TOP_STAMPS)/views.inputs
	python3 $(TOP_DIR)/stripe_stand_in.py $(TOP_RTL_DIR)/alf_stripe.sv $(TOP_RTL_DIR)/alf_pkg.sv $(TOP_BUILD)/views \
		$(TOP_STRIPE_OUTLINE)
	touch $@

# views of the placed partition: each corner in a session of its own, from its
# func-mode constraints without the port driver, which the top gives itself
top-placed-views: $(TOP_STAMPS)/placed_views.done
$(TOP_STAMPS)/placed_views.inputs: TOP_FORCE
	$(call top_inputs,$(TOP_STRIPE_DB) constraints/alf_stripe.sdc $(TOP_DIR)/stripe_views.tcl)
$(TOP_STAMPS)/placed_views.done: $(TOP_STAMPS)/placed_views.inputs
	rm -rf $(TOP_BUILD)/views_placed && mkdir -p $(TOP_BUILD)/views_placed $(TOP_BUILD)/logs
	cp $(TOP_STRIPE_DB) $(TOP_BUILD)/views_placed/alf_stripe.odb
	{ echo 'set alf_mode func'; grep -v '^set_driving_cell' constraints/alf_stripe.sdc; } > $(TOP_BUILD)/views_placed/views.sdc
	for name in slow fast; do \
		libs='$(call TOP_CORNER_LIBS,SS)'; lef=STRIPE_LEF_OUT=$(TOP_BUILD)/views_placed/alf_stripe.lef; \
		if [ $$name = fast ]; then libs='$(call TOP_CORNER_LIBS,FF)'; lef=; fi; \
		env STRIPE_DB=$(TOP_BUILD)/views_placed/alf_stripe.odb STRIPE_SDC=$(TOP_BUILD)/views_placed/views.sdc \
			STRIPE_LIBS="$$libs" PLATFORM_DIR=$(TOP_PLATFORM) CORNER=$$name \
			STRIPE_LIB_OUT=$(TOP_BUILD)/views_placed/alf_stripe_$$name.lib $$lef \
			$(call layout_script,$(TOP_DIR)/stripe_views.tcl) > $(TOP_BUILD)/logs/views_$$name.log 2>&1 || exit 1; \
	done
	grep -h 'FLW-0930' $(TOP_BUILD)/logs/views_slow.log
	touch $@

# synthesis with the partitions as black boxes
top-synth: $(TOP_STAMPS)/synth.done
$(TOP_STAMPS)/synth.done: PLATFORM_DIR = $(TOP_PLATFORM)
$(TOP_STAMPS)/synth.done: SYNTH_THREADS = $(TOP_THREADS)
$(TOP_STAMPS)/synth.done: DONT_USE_CELLS = $(TOP_DONT_USE)
$(TOP_STAMPS)/synth.done: SYNTH_MACRO_LIBS = $(TOP_STRIPE_SLOW_LIB)
$(TOP_STAMPS)/synth.done: SYNTH_LEFS = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_STRIPE_LEF)
$(TOP_STAMPS)/synth.inputs: $(TOP_VIEW_STAMP) TOP_FORCE
	@test -f $(TOP_PLATFORM)/config.mk || { echo "top: no platform in $(TOP_PLATFORM); make setup makes it"; exit 1; }
	$(call top_inputs,$(TOP_RTL) $(TOP_SDC) $(TOP_VIEWS) $(TOP_DIR)/rtl_files.py tools/synth.tcl tools/tools.mk,'$(TOP_DONT_USE)' $(TOP_THREADS))
$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.inputs
	rm -rf $(TOP_BUILD)/synth && mkdir -p $(TOP_BUILD)/synth
	$(call synthesize,alf_top,$(TOP_RTL),$(TOP_SDC),$(TOP_BUILD)/synth)
	$(call synth_summary,$(TOP_BUILD)/synth)
	touch $@

# floorplan: partitions, spine rows, pins, taps, power grid and the reserved tracks
top-floorplan: $(TOP_STAMPS)/floorplan.done
$(TOP_STAMPS)/floorplan.inputs: $(TOP_STAMPS)/synth.done TOP_FORCE
	$(call top_inputs,$(TOP_BUILD)/synth/netlist.v $(TOP_SDC) $(TOP_VIEWS) $(TOP_PLATFORM)/config.mk \
		$(addprefix $(TOP_DIR)/,config.mk floorplan.py pdn.tcl reserve.tcl reserved_check.tcl strap_ends.tcl layer_rc.tcl dont_use.tcl \
		write_def.tcl post_floorplan.tcl scan_swap.tcl) flow/rail_vias.tcl)
$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.inputs
	rm -rf $(TOP_BUILD)/orfs $(TOP_BUILD)/floorplan $(addprefix $(TOP_STAMPS)/,$(addsuffix .*,place cts grt route eco final report)) \
		&& mkdir -p $(TOP_RESULTS) $(TOP_BUILD)/logs
	python3 $(TOP_DIR)/floorplan.py $(TOP_DIR)/config.mk $(TOP_PLATFORM) $(TOP_STRIPE_LEF) $(TOP_BUILD)/floorplan
	cp $(TOP_BUILD)/synth/netlist.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn \
		do-2_floorplan do-2_floorplan.sdc
	$(call top_defs,2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_floorplan)
	touch $@

# placement: global placement, repair of slews and loads, legalization, then setup repair
top-place: $(TOP_STAMPS)/place.done
$(TOP_STAMPS)/place.inputs: $(TOP_STAMPS)/floorplan.done TOP_FORCE
	$(call top_inputs,$(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc $(TOP_DIR)/config.mk $(TOP_DIR)/scan_stitch.tcl \
		$(TOP_STRIPE_NETLIST) flow/global_place.tcl flow/spare_cells.tcl scripts/spare_plan.py)
$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.inputs
	rm -f $(TOP_RESULTS)/3_* $(addprefix $(TOP_STAMPS)/,$(addsuffix .*,cts grt route eco final report))
	python3 scripts/spare_plan.py --level alf_top --config $(TOP_DIR)/config.mk --netlist $(TOP_BUILD)/synth/netlist.v \
		--plan $(TOP_BUILD)/floorplan/plan.json --lef-dir $(TOP_PLATFORM)/lef --out $(TOP_BUILD)/floorplan/spares.tcl
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp \
		do-3_place do-3_place.sdc do-3_6_place_repair_timing
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	$(call top_defs,3_3_place_gp 3_4_place_resized 3_place 3_6_place_repair_timing)
	touch $@

# clock trees from the two clock pins, then the port budgets against the trees
# and setup and hold repair with propagated clocks
top-cts: $(TOP_STAMPS)/cts.done
$(TOP_STAMPS)/cts.inputs: $(TOP_STAMPS)/place.done TOP_FORCE
	$(call top_inputs,$(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_SDC) $(TOP_DIR)/config.mk \
		$(addprefix $(TOP_DIR)/,pre_cts.tcl clock_trunk.tcl clock_unit_balance.tcl post_cts.tcl port_band.tcl scan_restitch.tcl clock_balance.tcl) constraints/clock_latency.json flow/clock_cells.tcl flow/spare_clocks.tcl tools/top_layout.mk)
$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/cts.inputs
	rm -f $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_* $(addprefix $(TOP_STAMPS)/,$(addsuffix .*,grt route eco final))
	$(TOP_ORFS) do-4_1_cts do-4_cts
	$(call top_defs,4_cts)
	grep -h 'FLW-093[0-8]' $(TOP_BUILD)/orfs/logs/asap7/alf_top/base/4_1_cts.log
	touch $@

# global routing with its repairs and antenna repair
top-grt: $(TOP_STAMPS)/grt.done
$(TOP_STAMPS)/grt.inputs: $(TOP_STAMPS)/cts.done TOP_FORCE
	$(call top_inputs,$(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(TOP_DIR)/config.mk $(TOP_DIR)/post_global_route.tcl)
$(TOP_STAMPS)/grt.done: $(TOP_STAMPS)/grt.inputs
	rm -f $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_* $(addprefix $(TOP_STAMPS)/,$(addsuffix .*,route eco final))
	$(TOP_ORFS) do-5_1_grt
	grep -h 'GRT-0096\|GRT-0012\|overflow' $(TOP_BUILD)/orfs/logs/asap7/alf_top/base/5_1_grt.log | tail -3
	touch $@

# detailed routing with antenna repair, filler cells, then the reserved M7
# tracks checked on the routed wires
top-route: $(TOP_STAMPS)/route.done
$(TOP_STAMPS)/route.inputs: $(TOP_STAMPS)/grt.done TOP_FORCE
	$(call top_inputs,$(TOP_RESULTS)/5_1_grt.odb $(TOP_DIR)/config.mk)
$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/route.inputs
	rm -f $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route* $(TOP_RESULTS)/6_* $(addprefix $(TOP_STAMPS)/,$(addsuffix .*,eco final))
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call top_defs,5_route)
	touch $@

# $(call top_eco_check,log): a round of the ECO saved its database and left no
# router violation
TOP_LOGS := $(TOP_BUILD)/orfs/logs/asap7/alf_top/base
top_eco_check = grep -h 'FLW-098[0-4]' $(1); grep -q 'FLW-0983' $(1) || { tail -5 $(1); exit 1; }; \
	violations=$$(grep 'DRT-0199' $(1) | tail -1 | sed 's/.*= *\([0-9]*\)\.$$/\1/'); \
	echo "eco: $$violations router violations left in $(notdir $(1))"; test "$$violations" = 0

# hold repair on the routed wires: both corners on the flow's own extraction,
# then the slow corner alone with the core_clk inputs timed as flat timing
# times them; each round places and routes its change and fills again, and
# the result replaces 5_route
top-eco: $(TOP_STAMPS)/eco.done
$(TOP_STAMPS)/eco.inputs: $(TOP_STAMPS)/route.done TOP_FORCE
	$(call top_inputs,$(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_route.sdc $(TOP_SDC) $(TOP_DIR)/config.mk $(TOP_DIR)/eco.tcl $(TOP_DIR)/port_band.tcl constraints/clock_latency.json \
		$(TOP_DIR)/endpoint_slack.tcl tools/top_eco.mk)
$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/eco.inputs
	rm -f $(TOP_RESULTS)/5_4_* $(TOP_RESULTS)/6_* $(TOP_STAMPS)/final.*
	mkdir -p $(TOP_REPORTS)
	export TOP_ECO_REPAIR_ARGS='$(TOP_ECO_REPAIR_ARGS)'; \
	ECO_STEP=both ECO_IN=5_3_fillcell.odb ECO_OUT=5_4_eco_both.odb \
		ECO_ENDPOINTS_OUT=$(CURDIR)/$(TOP_REPORTS)/eco_endpoints_before.txt \
		$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/$(TOP_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_both > /dev/null; \
	ECO_STEP=ports ECO_IN=5_4_eco_both.odb ECO_OUT=5_route.odb \
		$(TOP_ORFS) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/$(TOP_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_ports > /dev/null
	$(call top_eco_check,$(TOP_LOGS)/5_4_eco_both.log)
	$(call top_eco_check,$(TOP_LOGS)/5_4_eco_ports.log)
	$(call top_defs,5_route)
	touch $@

# final database, netlist, extraction and the GDS merged with the partition's
top-final: $(TOP_STAMPS)/final.done
$(TOP_STAMPS)/final.inputs: $(TOP_STAMPS)/eco.done TOP_FORCE
	$(call top_inputs,$(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(TOP_STRIPE_GDS) $(TOP_DIR)/config.mk)
$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/final.inputs
	rm -f $(TOP_RESULTS)/6_*
	$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(TOP_ORFS) do-gds
	test -s $(TOP_RESULTS)/6_final.gds
	mkdir -p $(TOP_REPORTS)
	$(call top_spare_check,6_final) --report $(TOP_REPORTS)/spares.rpt
	touch $@

# the routed top's own checks, each of which fails when it can't run
TOP_FINAL := $(TOP_RESULTS)/6_final
TOP_SCAN_DIR := $(TOP_BUILD)/scan

top-check-slvt: $(TOP_STAMPS)/final.done
	python3 scripts/count_slvt.py $(TOP_FINAL).v $(TOP_FINAL).def

top-check-routed: $(TOP_STAMPS)/final.done
	mkdir -p $(TOP_REPORTS)
	TOP_PLAN=$(TOP_BUILD)/floorplan/plan.tcl TOP_DB=$(TOP_FINAL).odb \
		$(call layout_script,$(TOP_DIR)/routed_check.tcl) > $(TOP_REPORTS)/routed_check.log 2>&1 \
		|| { grep -h 'FLW-09[25]\|ERROR' $(TOP_REPORTS)/routed_check.log | head -30; exit 1; }
	grep -h 'FLW-092[01]\|FLW-095[12]' $(TOP_REPORTS)/routed_check.log

# the top's flops in each chain as the stitch logged them, as a package for
# the scan bench; a missing or extra chain fails
TOP_PLACE_LOG := $(TOP_BUILD)/orfs/logs/asap7/alf_top/base/3_3_place_gp.log
define top_scan_chains
	sed -n 's/.*FLW-0902\] scan: chain \([0-9]*\) ([a-z_]*) holds \([0-9]*\) top flops.*/\1 \2/p' $(TOP_PLACE_LOG) | sort -n | \
		awk '$$1 != NR - 1 { bad = 1 } { flops[$$1] = $$2 } \
		END { if (bad || NR != 26) exit 1; printf "package top_scan_chains;\n  localparam int TOP_FLOPS [26] = \047{"; \
			for (k = 0; k < 26; k++) printf "%s%d", k ? ", " : "", flops[k]; printf "};\nendpackage\n" }' > $(1)
endef

# scan shift through all 26 chains of the final netlist, with the partitions
# as stubs whose scan outputs follow their scan inputs
top-scan: SYNTH_THREADS = $(TOP_THREADS)
top-scan: $(TOP_STAMPS)/final.done
	rm -rf $(TOP_SCAN_DIR) && mkdir -p $(TOP_SCAN_DIR)
	python3 scripts/cell_models.py $(TOP_PLATFORM)/verilog/stdcell $(TOP_SCAN_DIR)/cells.v
	python3 $(TOP_DIR)/stripe_stub.py $(TOP_BUILD)/stripe/alf_stripe.v $(TOP_SCAN_DIR)/stripe_stub.v
	$(call top_scan_chains,$(TOP_SCAN_DIR)/chains.sv)
	$(call simulate,top_scan_shift_tb,$(TOP_SCAN_DIR)/chains.sv $(TOP_DIR)/scan_shift_tb.sv $(TOP_FINAL).v $(TOP_SCAN_DIR)/stripe_stub.v $(TOP_SCAN_DIR)/cells.v,,$(TOP_SCAN_DIR)/scan.log)
	grep '^scan:' $(TOP_SCAN_DIR)/scan.log
	grep -q '^SCAN PASS' $(TOP_SCAN_DIR)/scan.log

# the same bench with the partitions' routed netlists and the memories' models
TOP_SCAN_MODELS := $(foreach memory,$(TOP_STRIPE_MEMORIES),tb/models/$(memory).sv)
top-scan-partitions: SYNTH_THREADS = $(TOP_THREADS)
top-scan-partitions: $(TOP_STAMPS)/final.done
	rm -rf $(TOP_SCAN_DIR)_all && mkdir -p $(TOP_SCAN_DIR)_all
	python3 scripts/cell_models.py $(TOP_PLATFORM)/verilog/stdcell $(TOP_SCAN_DIR)_all/cells.v
	$(call top_scan_chains,$(TOP_SCAN_DIR)_all/chains.sv)
	stripe=$$(grep -cE '^ *SDFHx[0-9]+_ASAP7_75t_[RL] ' $(TOP_BUILD)/stripe/alf_stripe.v) && \
	$(call simulate,top_scan_shift_tb,$(TOP_SCAN_DIR)_all/chains.sv $(TOP_DIR)/scan_shift_tb.sv $(TOP_FINAL).v $(TOP_BUILD)/stripe/alf_stripe.v $(TOP_SCAN_DIR)_all/cells.v $(TOP_SCAN_MODELS),PARTITIONS STRIPE_FLOPS=$$stripe,$(TOP_SCAN_DIR)_all/scan.log)
	grep '^scan:' $(TOP_SCAN_DIR)_all/scan.log
	grep -q '^SCAN PASS' $(TOP_SCAN_DIR)_all/scan.log

# flat timing from what sign-off judged: each level's netlist and the
# parasitics of its whole sign-off run, the partition's read once for each
# copy; setup and hold in func and shift at SS and FF
TOP_STRIPE_SIGNOFF ?= build/flow/alf_stripe/signoff

# $(call top_flat_run,corner,SS or FF,mode,log,extra constraints)
define top_flat_run
	env FLAT_CORNER=$(1) FLAT_MODE=$(3) FLAT_LIBS='$(call TOP_CORNER_LIBS,$(2))' FLAT_SDC=$(TOP_SDC) FLAT_EXTRA_SDC=$(5) \
		FLAT_TOP_NETLIST=$(TOP_SIGNOFF_OUT)/layout/final.v FLAT_TOP_SPEF=$(TOP_SIGNOFF_OUT)/parasitics/$(2).spef \
		FLAT_STRIPE_NETLIST=$(TOP_STRIPE_SIGNOFF)/layout/final.v FLAT_STRIPE_SPEF=$(TOP_STRIPE_SIGNOFF)/parasitics/$(2).spef \
		$(call layout_script,$(TOP_DIR)/flat_timing.tcl) > $(4) 2>&1 || { tail -5 $(4); exit 1; }
endef

top-flat: $(TOP_STAMPS)/final.done
	mkdir -p $(TOP_REPORTS)
	status=0; \
	$(foreach run,slow:SS fast:FF,$(foreach mode,func shift,\
		$(call top_flat_run,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run))),$(mode),$(TOP_REPORTS)/flat_$(mode)_$(word 1,$(subst :, ,$(run))).log,); \
		grep -h 'FLW-0940' $(TOP_REPORTS)/flat_$(mode)_$(word 1,$(subst :, ,$(run))).log || exit 1; \
		grep -q 'FLW-0941.*flat: slack met' $(TOP_REPORTS)/flat_$(mode)_$(word 1,$(subst :, ,$(run))).log || status=1; \
	)) \
	exit $$status

# the libraries of each corner for the sessions below
TOP_LIBS_slow = $(call TOP_CORNER_LIBS,SS)
TOP_LIBS_fast = $(call TOP_CORNER_LIBS,FF)
TOP_SPEF_slow := SS
TOP_SPEF_fast := FF

# $(call top_flat_session,log,extra environment): flat timing of $mode at $corner
top_flat_session = env FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_LIBS="$$libs" FLAT_SDC=$(TOP_SDC) FLAT_EXTRA_SDC= $(2) \
	FLAT_TOP_NETLIST=$(TOP_SIGNOFF_OUT)/layout/final.v FLAT_TOP_SPEF=$(TOP_SIGNOFF_OUT)/parasitics/$$spef.spef \
	FLAT_STRIPE_NETLIST=$(TOP_STRIPE_SIGNOFF)/layout/final.v FLAT_STRIPE_SPEF=$(TOP_STRIPE_SIGNOFF)/parasitics/$$spef.spef \
	$(call layout_script,$(TOP_DIR)/flat_timing.tcl) > $(1) 2>&1 || { tail -5 $(1); exit 1; }

# the loop over modes and corners that the sessions below run in
define top_mode_corner_loop
for mode in func shift; do for corner in slow fast; do \
	if [ $$corner = slow ]; then spef=SS; libs='$(TOP_LIBS_slow)'; else spef=FF; libs='$(TOP_LIBS_fast)'; fi; \
	$(1) \
done; done
endef

# the partition's minimum input delays: hold slack behind each partition
# input, timed alone with a minimum input delay of 0 and flat in the top, in
# both modes at SS and FF; the committed budgets must not exceed the least
# difference, and a new budget keeps the guard below it
TOP_BUDGETS := $(TOP_BUILD)/budgets
TOP_BUDGET_GUARD ?= 15
TOP_BUDGET_RUNS := $(foreach mode,func shift,$(foreach corner,slow fast,\
	$(mode):$(corner):$(TOP_BUDGETS)/alone_$(mode)_$(corner).txt:$(TOP_BUDGETS)/flat_$(mode)_$(corner).txt))

top-budgets: $(TOP_STAMPS)/final.done
	rm -rf $(TOP_BUDGETS) && mkdir -p $(TOP_BUDGETS)
	$(call top_mode_corner_loop,\
		env SLACK_CORNER=$$corner SLACK_MODE=$$mode SLACK_LIBS="$$libs" SLACK_SDC=constraints/alf_stripe.sdc \
			SLACK_NETLIST=$(TOP_STRIPE_SIGNOFF)/layout/final.v SLACK_SPEF=$(TOP_STRIPE_SIGNOFF)/parasitics/$$spef.spef \
			SLACK_OUT=$(TOP_BUDGETS)/alone_$${mode}_$$corner.txt \
			$(call layout_script,flow/partition_slack.tcl) > $(TOP_BUDGETS)/alone_$${mode}_$$corner.log 2>&1 \
			|| { tail -5 $(TOP_BUDGETS)/alone_$${mode}_$$corner.log; exit 1; }; \
		grep -h 'FLW-0970' $(TOP_BUDGETS)/alone_$${mode}_$$corner.log || exit 1; \
		$(call top_flat_session,$(TOP_BUDGETS)/flat_$${mode}_$$corner.log,FLAT_SLACK_PINS=$(TOP_BUDGETS)/alone_$${mode}_$$corner.txt \
			FLAT_SLACK_OUT=$(TOP_BUDGETS)/flat_$${mode}_$$corner.txt); \
		grep -h 'FLW-0971' $(TOP_BUDGETS)/flat_$${mode}_$$corner.log || exit 1;)
	python3 scripts/partition_budgets.py $(addprefix --run ,$(TOP_BUDGET_RUNS)) --guard $(TOP_BUDGET_GUARD) \
		--sdc constraints/alf_stripe.sdc > $(TOP_BUDGETS)/budgets.txt || { cat $(TOP_BUDGETS)/budgets.txt; exit 1; }
	cat $(TOP_BUDGETS)/budgets.txt

# the budget check fails on a budget above what the top gives, and on a cut report
top-budgets-selftest:
	test -s $(TOP_BUDGETS)/budgets.txt
	sed -e 's/^set hold_budget {.*}/set hold_budget {pix 900 cfg 0}/' constraints/alf_stripe.sdc > $(TOP_BUDGETS)/inflated.sdc
	! python3 scripts/partition_budgets.py $(addprefix --run ,$(TOP_BUDGET_RUNS)) --guard $(TOP_BUDGET_GUARD) \
		--sdc $(TOP_BUDGETS)/inflated.sdc > $(TOP_BUDGETS)/inflated.log
	grep -q '^FAIL budget pix: 900 ps committed' $(TOP_BUDGETS)/inflated.log
	grep -q '^PASS budget cfg' $(TOP_BUDGETS)/inflated.log
	head -c 300 $(TOP_BUDGETS)/flat_func_fast.txt > $(TOP_BUDGETS)/cut_flat.txt && echo 'u_stripe_0 pix_valid' >> $(TOP_BUDGETS)/cut_flat.txt
	! python3 scripts/partition_budgets.py --run func:fast:$(TOP_BUDGETS)/alone_func_fast.txt:$(TOP_BUDGETS)/cut_flat.txt \
		> $(TOP_BUDGETS)/cut.log 2>&1
	grep -q 'unparsed line' $(TOP_BUDGETS)/cut.log
	@echo "top-budgets-selftest: the budget check fails on an inflated budget and on a cut report"

# hold at the top's endpoints as the repairs before routing see it, against
# the sign-off run's extraction and flat timing, both modes at SS and FF
TOP_CORRELATION := $(TOP_BUILD)/hold_correlation
top-hold-correlation: $(TOP_STAMPS)/final.done
	rm -rf $(TOP_CORRELATION) && mkdir -p $(TOP_CORRELATION)
	$(call top_mode_corner_loop,\
		for source in placement global_routing; do \
			env STAGE_CORNER=$$corner STAGE_MODE=$$mode STAGE_PARASITICS=$$source STAGE_LIBS="$$libs $(TOP_BUILD)/stripe/alf_stripe_$$corner.lib" \
				STAGE_DB=$(TOP_RESULTS)/5_1_grt.odb STAGE_GUIDES=$(TOP_RESULTS)/route.guide STAGE_SDC=$(TOP_SDC) PLATFORM_DIR=$(TOP_PLATFORM) \
				STAGE_OUT=$(TOP_CORRELATION)/$${source}_$${mode}_$$corner.txt \
				$(call layout_script,$(TOP_DIR)/stage_hold.tcl) > $(TOP_CORRELATION)/$${source}_$${mode}_$$corner.log 2>&1 \
				|| { tail -5 $(TOP_CORRELATION)/$${source}_$${mode}_$$corner.log; exit 1; }; \
			grep -h 'FLW-0976' $(TOP_CORRELATION)/$${source}_$${mode}_$$corner.log || exit 1; \
		done; \
		env ROUTED_CORNER=$$corner ROUTED_MODE=$$mode ROUTED_LIBS="$$libs $(TOP_BUILD)/stripe/alf_stripe_$$corner.lib" \
			ROUTED_NETLIST=$(TOP_SIGNOFF_OUT)/layout/final.v ROUTED_SPEF=$(TOP_SIGNOFF_OUT)/parasitics/$$spef.spef ROUTED_SDC=$(TOP_SDC) \
			ROUTED_OUT=$(TOP_CORRELATION)/routed_$${mode}_$$corner.txt \
			$(call layout_script,$(TOP_DIR)/routed_hold.tcl) > $(TOP_CORRELATION)/routed_$${mode}_$$corner.log 2>&1 \
			|| { tail -5 $(TOP_CORRELATION)/routed_$${mode}_$$corner.log; exit 1; }; \
		grep -h 'FLW-0976' $(TOP_CORRELATION)/routed_$${mode}_$$corner.log || exit 1; \
		$(call top_flat_session,$(TOP_CORRELATION)/flat_$${mode}_$$corner.log,FLAT_ENDPOINTS_OUT=$(TOP_CORRELATION)/flat_$${mode}_$$corner.txt); \
		grep -h 'FLW-0940' $(TOP_CORRELATION)/flat_$${mode}_$$corner.log || exit 1;)
	python3 scripts/hold_correlation.py $(TOP_CORRELATION) > $(TOP_CORRELATION)/correlation.txt
	cat $(TOP_CORRELATION)/correlation.txt

# scan_en timed flat in scan_change mode, from the port into the flops of
# both clocks and through the partitions' scan_en pins, at SS and FF
# $(call top_scan_enable_run,corner,SS or FF,log,extra constraints)
define top_scan_enable_run
	env FLAT_CORNER=$(1) FLAT_LIBS='$(call TOP_CORNER_LIBS,$(2))' FLAT_SDC=$(TOP_SDC) FLAT_EXTRA_SDC=$(4) \
		FLAT_TOP_NETLIST=$(TOP_SIGNOFF_OUT)/layout/final.v FLAT_TOP_SPEF=$(TOP_SIGNOFF_OUT)/parasitics/$(2).spef \
		FLAT_STRIPE_NETLIST=$(TOP_STRIPE_SIGNOFF)/layout/final.v FLAT_STRIPE_SPEF=$(TOP_STRIPE_SIGNOFF)/parasitics/$(2).spef \
		$(call layout_script,$(TOP_DIR)/scan_enable_timing.tcl) > $(3) 2>&1 || { tail -5 $(3); exit 1; }
endef

top-scan-enable: $(TOP_STAMPS)/final.done
	mkdir -p $(TOP_REPORTS)
	status=0; \
	$(foreach run,slow:SS fast:FF,\
		$(call top_scan_enable_run,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run))),$(TOP_REPORTS)/scan_enable_$(word 1,$(subst :, ,$(run))).log,); \
		test $$(grep -c 'FLW-0977' $(TOP_REPORTS)/scan_enable_$(word 1,$(subst :, ,$(run))).log) -eq 6 || exit 1; \
		grep -h 'FLW-0977' $(TOP_REPORTS)/scan_enable_$(word 1,$(subst :, ,$(run))).log; \
		grep -q 'FLW-0978.*scan_en: all worst paths met' $(TOP_REPORTS)/scan_enable_$(word 1,$(subst :, ,$(run))).log || status=1; \
	) \
	exit $$status

# each own check fails on a bad input: an SLVT cell, a wire on a reserved
# track and one on M8, a chain cut before the re-stitch, a misordered chain,
# a hold miss in flat timing, a late scan_en and a router violation left by
# the ECO
TOP_SELFTEST := $(TOP_BUILD)/selftest_final
top-check-selftest: SYNTH_THREADS = $(TOP_THREADS)
top-check-selftest: $(TOP_STAMPS)/final.done
	rm -rf $(TOP_SELFTEST) && mkdir -p $(TOP_SELFTEST)
	sed -e '0,/INVx[0-9]*_ASAP7_75t_R /s//INVx2_ASAP7_75t_SL /' $(TOP_FINAL).v > $(TOP_SELFTEST)/slvt.v
	! python3 scripts/count_slvt.py $(TOP_SELFTEST)/slvt.v > $(TOP_SELFTEST)/slvt.log
	grep -q ', 1 SLVT' $(TOP_SELFTEST)/slvt.log
	TOP_PLAN=$(TOP_BUILD)/floorplan/plan.tcl TOP_DB=$(TOP_FINAL).odb \
		$(call layout_script,$(TOP_DIR)/routed_selftest.tcl) > $(TOP_SELFTEST)/routed.log 2>&1
	grep -h 'FLW-0953' $(TOP_SELFTEST)/routed.log
	TOP_DB=$(TOP_RESULTS)/4_cts.odb $(call layout_script,$(TOP_DIR)/restitch_selftest.tcl) > $(TOP_SELFTEST)/restitch.log 2>&1
	grep -h 'FLW-0907' $(TOP_SELFTEST)/restitch.log
	python3 scripts/scan_fault.py $(TOP_FINAL).v $(TOP_SELFTEST)/misordered.v
	python3 scripts/cell_models.py $(TOP_PLATFORM)/verilog/stdcell $(TOP_SELFTEST)/cells.v
	python3 $(TOP_DIR)/stripe_stub.py $(TOP_BUILD)/stripe/alf_stripe.v $(TOP_SELFTEST)/stripe_stub.v
	$(call top_scan_chains,$(TOP_SELFTEST)/chains.sv)
	! $(call simulate,top_scan_shift_tb,$(TOP_SELFTEST)/chains.sv $(TOP_DIR)/scan_shift_tb.sv $(TOP_SELFTEST)/misordered.v $(TOP_SELFTEST)/stripe_stub.v $(TOP_SELFTEST)/cells.v,,$(TOP_SELFTEST)/scan.log)
	grep -q '^SCAN FAIL' $(TOP_SELFTEST)/scan.log
	printf 'set_clock_uncertainty -hold 200 [all_clocks]\n' > $(TOP_SELFTEST)/hold.sdc
	$(call top_flat_run,fast,FF,func,$(TOP_SELFTEST)/flat.log,$(TOP_SELFTEST)/hold.sdc)
	grep -q 'FLW-0942.*flat: slack missed in func at fast' $(TOP_SELFTEST)/flat.log
	printf 'set_input_delay -clock fab_clk -max 9900 -add_delay [get_ports scan_en]\n' > $(TOP_SELFTEST)/late_scan_enable.sdc
	$(call top_scan_enable_run,slow,SS,$(TOP_SELFTEST)/scan_enable.log,$(TOP_SELFTEST)/late_scan_enable.sdc)
	grep -q 'FLW-0979.*scan_en: [1-6] of 6 worst paths missed at slow' $(TOP_SELFTEST)/scan_enable.log
	{ cat $(TOP_LOGS)/5_4_eco_ports.log; echo '[INFO DRT-0199]   Number of violations = 2.'; } > $(TOP_SELFTEST)/eco.log
	! ( $(call top_eco_check,$(TOP_SELFTEST)/eco.log) ) > $(TOP_SELFTEST)/eco_check.log 2>&1
	grep -q '^eco: 2 router violations left' $(TOP_SELFTEST)/eco_check.log
	@echo "top-check-selftest: the SLVT, routed-layer, re-stitch, scan, flat timing, scan_en and ECO routing checks fail on their bad inputs"

# picture of the routed top
TOP_ROUTED_IMAGE := doc/images/alf_top_routed.png
top-picture-routed: $(TOP_STAMPS)/final.done $(TOP_DIR)/image.tcl
	mkdir -p $(TOP_BUILD)/logs
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(TOP_PLATFORM) STAGE_DEF=$(TOP_FINAL).def \
		STRIPE_LEF=$(TOP_STRIPE_LEF) IMAGE=$(TOP_BUILD)/routed_full.png \
		openroad -no_splash -exit $(TOP_DIR)/image.tcl > $(TOP_BUILD)/logs/routed_image.log 2>&1
	convert $(TOP_BUILD)/routed_full.png -resize 50% -colors 32 $(TOP_BUILD)/routed.png
	python3 -c 'import os, sys; size = os.path.getsize(sys.argv[1]); print(f"{sys.argv[1]}: {size} bytes"); sys.exit(size > 300000)' $(TOP_BUILD)/routed.png
	cp $(TOP_BUILD)/routed.png $(TOP_ROUTED_IMAGE)

# the whole sign-off run of the top, then its own checks: the layers and reserved
# tracks, the scan shift through the top's chains and through all 26, no SLVT
# cell, flat timing, scan_en's flat timing and the partition's input budgets
# against the built top; the target fails if any does
TOP_SIGNOFF_OUT ?= $(TOP_BUILD)/signoff
TOP_SIGNOFF_ARGS ?=
TOP_SIGNOFF_CORES ?= 12
top-signoff: $(TOP_STAMPS)/final.done
	mkdir -p $(TOP_REPORTS)
	status=0; \
	signoff run signoff/alf_top.toml --out $(TOP_SIGNOFF_OUT) -j $(TOP_SIGNOFF_CORES) $(TOP_SIGNOFF_ARGS) > $(TOP_REPORTS)/signoff.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|N/A|OPEN|ERROR|SIGNOFF)' $(TOP_REPORTS)/signoff.log || status=1; \
	for check in top-check-slvt top-check-routed top-scan top-scan-partitions top-flat top-scan-enable top-budgets top-check-clock-contract; do \
		$(MAKE) --no-print-directory -f $(TOP_DIR)/top.mk $$check || status=1; \
	done; \
	exit $$status

# the mean clock arrival of both clocks at SS and FF on the routed top, on the
# flow's extraction and on sign-off's, as the latency contract counts it
top-report-clock-arrival: $(TOP_STAMPS)/final.done
	for corner in SS FF; do \
		if [ $$corner = SS ]; then libs='$(TOP_LIBS_slow) $(TOP_BUILD)/stripe/alf_stripe_slow.lib'; \
		else libs='$(TOP_LIBS_fast) $(TOP_BUILD)/stripe/alf_stripe_fast.lib'; fi; \
		for spef in $(TOP_RESULTS)/6_final.spef $(TOP_SIGNOFF_OUT)/parasitics/$$corner.spef; do \
			env ARRIVAL_LIBS="$$libs" ARRIVAL_DB=$(TOP_RESULTS)/6_final.odb ARRIVAL_SDC=$(TOP_SDC) ARRIVAL_SPEF=$$spef \
				ARRIVAL_CORNER=$$corner ARRIVAL_CLOCKS='core_clk fab_clk' $(call layout_script,flow/clock_arrival.tcl) 2>&1 \
				| grep 'FLW-0937' | sed "s|$$| ($$spef)|" || exit 1; \
		done; \
	done

# the top's built clock latency, sign-off's clock arrivals of both clocks,
# against the stated latency and its band
top-check-clock-contract:
	python3 scripts/clock_contract.py --contract constraints/clock_latency.json --level alf_top --report $(TOP_SIGNOFF_OUT)/report.json

# cells, spine utilization, slow-corner timing of the top's paths and the spine's congestion
top-report: $(TOP_STAMPS)/report.done
$(TOP_STAMPS)/report.inputs: $(TOP_STAMPS)/place.done TOP_FORCE
	$(call top_inputs,$(TOP_RESULTS)/3_3_place_gp.odb $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_6_place_repair_timing.odb \
		$(TOP_SDC) $(TOP_DIR)/report_place.tcl)
$(TOP_STAMPS)/report.done: $(TOP_STAMPS)/report.inputs
	mkdir -p $(TOP_REPORTS)
	for stage in 3_3_place_gp:2_floorplan.sdc 3_place:3_place.sdc 3_6_place_repair_timing:3_place.sdc; do \
		STAGE=$${stage%%:*} STAGE_SDC=$${stage##*:} TOP_REPORTS=$(CURDIR)/$(TOP_REPORTS) \
			$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/$(TOP_DIR)/report_place.tcl RUN_LOG_NAME_STEM=report_$${stage%%:*} \
			> $(TOP_REPORTS)/$${stage%%:*}.log 2>&1 || exit 1; \
		grep -h '^top:' $(TOP_REPORTS)/$${stage%%:*}.log; \
	done
	touch $@

# picture of the placed layout: cells show only at 0.2 um a pixel, so the
# picture is made at that scale and then halved
top-image: $(TOP_IMAGE)
$(TOP_IMAGE): $(TOP_STAMPS)/place.done $(TOP_DIR)/image.tcl
	mkdir -p $(dir $@) $(TOP_BUILD)/logs
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(TOP_PLATFORM) STAGE_DEF=$(TOP_RESULTS)/3_6_place_repair_timing.def \
		STRIPE_LEF=$(TOP_STRIPE_LEF) IMAGE=$(TOP_BUILD)/placed_full.png \
		openroad -no_splash -exit $(TOP_DIR)/image.tcl > $(TOP_BUILD)/logs/image.log 2>&1
	convert $(TOP_BUILD)/placed_full.png -resize 50% -colors 32 $(TOP_BUILD)/placed.png
	python3 -c 'import os, sys; size = os.path.getsize(sys.argv[1]); print(f"{sys.argv[1]}: {size} bytes"); sys.exit(size > 300000)' $(TOP_BUILD)/placed.png
	cp $(TOP_BUILD)/placed.png $@

# the reserved-track check must find faults put into a clean grid
top-check: $(TOP_STAMPS)/floorplan.done
	TOP_PLAN=$(TOP_BUILD)/floorplan/plan.tcl TOP_DB=$(TOP_RESULTS)/2_floorplan.odb \
		$(call layout_script,$(TOP_DIR)/reserved_selftest.tcl) > $(TOP_BUILD)/logs/reserved_selftest.log 2>&1
	grep 'FLW-092[13]' $(TOP_BUILD)/logs/reserved_selftest.log

top-clean:
	rm -rf $(addprefix $(TOP_BUILD)/,stamps views synth floorplan orfs reports logs placed_full.png placed.png)
