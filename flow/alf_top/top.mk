# Layout of alf_top through placement. The main Makefile includes this file;
# it also runs alone: make -f flow/alf_top/top.mk top-report

ifndef LAYOUT_EXE
include tools/tools.mk
endif

FLOW_HOME ?= /opt/orfs/flow
TOP_DIR := flow/alf_top
TOP_BUILD ?= build/flow/alf_top
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_PLATFORM := build/platform/asap7
TOP_RESULTS := $(TOP_BUILD)/orfs/results/asap7/alf_top/base
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_IMAGE := doc/images/alf_top_placed.png

# constraints, and the partition's views: the stand-in ones from its ports and
# budget (TOP_VIEWS_FROM = stand-in), ones written from its placed database
# (placed), or any others given by name
TOP_SDC ?= constraints/alf_top.sdc
TOP_VIEWS_FROM ?= stand-in
TOP_STRIPE_DB ?= build/flow/alf_stripe/orfs/results/asap7/alf_stripe/base/3_place.odb
TOP_VIEW_DIR := $(TOP_BUILD)/$(if $(filter placed,$(TOP_VIEWS_FROM)),views_placed,views)
TOP_STRIPE_LEF ?= $(TOP_VIEW_DIR)/alf_stripe.lef
TOP_STRIPE_SLOW_LIB ?= $(TOP_VIEW_DIR)/alf_stripe_slow.lib
TOP_STRIPE_FAST_LIB ?= $(TOP_VIEW_DIR)/alf_stripe_fast.lib
TOP_VIEWS := $(TOP_STRIPE_LEF) $(TOP_STRIPE_SLOW_LIB) $(TOP_STRIPE_FAST_LIB)
TOP_VIEW_STAMP := $(if $(filter $(TOP_BUILD)/views/%,$(TOP_VIEWS)),$(TOP_STAMPS)/views.done) \
	$(if $(filter $(TOP_BUILD)/views_placed/%,$(TOP_VIEWS)),$(TOP_STAMPS)/placed_views.done)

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
	TOP_STRIPE_SLOW_LIB=$(abspath $(TOP_STRIPE_SLOW_LIB)) TOP_STRIPE_FAST_LIB=$(abspath $(TOP_STRIPE_FAST_LIB))

.PHONY: top-views top-placed-views top-synth top-floorplan top-place top-report top-image top-check top-clean TOP_FORCE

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
	done
endef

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
	grep -h 'FLOW-040' $(TOP_BUILD)/synth/synth.log
	touch $@

# floorplan: partitions, spine rows, pins, taps, power grid and the reserved tracks
top-floorplan: $(TOP_STAMPS)/floorplan.done
$(TOP_STAMPS)/floorplan.inputs: $(TOP_STAMPS)/synth.done TOP_FORCE
	$(call top_inputs,$(TOP_BUILD)/synth/netlist.v $(TOP_SDC) $(TOP_VIEWS) $(TOP_PLATFORM)/config.mk \
		$(addprefix $(TOP_DIR)/,config.mk floorplan.py pdn.tcl reserve.tcl reserved_check.tcl layer_rc.tcl dont_use.tcl write_def.tcl))
$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.inputs
	rm -rf $(TOP_BUILD)/orfs $(TOP_BUILD)/floorplan && mkdir -p $(TOP_RESULTS) $(TOP_BUILD)/logs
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
	$(call top_inputs,$(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc $(TOP_DIR)/config.mk)
$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.inputs
	rm -f $(TOP_RESULTS)/3_*
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp \
		do-3_place do-3_place.sdc do-3_6_place_repair_timing
	$(call top_defs,3_3_place_gp 3_4_place_resized 3_place 3_6_place_repair_timing)
	touch $@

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
