# hand-off of both levels to the chip; the main Makefile includes this file
# after top.mk, whose corner libraries and folders it uses

HANDOFF_OUT := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_THREADS := 4
HANDOFF_MODES := func shift
HANDOFF_KIT := $(FLOW_HOME)/platforms/asap7
HANDOFF_MANIFEST := $(HANDOFF_OUT)/MANIFEST.json
HANDOFF_REMOVED := $(HANDOFF_OUT)/slvt_removed_cells.txt

handoff_files = $(addprefix $(HANDOFF_OUT)/$(1)/$(1),.gds .lef .v _SS.lib _FF.lib _SS.spef _FF.spef _func.sdc _shift.sdc _slvt.txt)
HANDOFF_STRIPE := $(call handoff_files,alf_stripe)
HANDOFF_TOP := $(call handoff_files,alf_top) $(HANDOFF_OUT)/alf_top/alf_top_scan_change.sdc

# $(call handoff_libs,level,corner): cells and memories, and for the top the
# partition's own Liberty
handoff_libs = $(call TOP_CORNER_LIBS,$(2)) $(if $(filter alf_top,$(1)),$(HANDOFF_OUT)/alf_stripe/alf_stripe_$(2).lib)

# $(call handoff_timing,level,mode,sdc,log,more settings): the handed-over
# netlist and parasitics timed at SS and FF in one session
handoff_timing = env THREADS=$(HANDOFF_THREADS) LEVEL=$(1) MODE=$(2) SDC=$(3) NETLIST=$(HANDOFF_OUT)/$(1)/$(1).v \
	LIBS_SS='$(call handoff_libs,$(1),SS)' LIBS_FF='$(call handoff_libs,$(1),FF)' \
	SPEF_SS=$(HANDOFF_OUT)/$(1)/$(1)_SS.spef SPEF_FF=$(HANDOFF_OUT)/$(1)/$(1)_FF.spef $(5) \
	$(call layout_script,flow/handoff/timing.tcl) > $(4) 2>&1 || { tail -5 $(4); exit 1; }
handoff_timing_inputs = $(addprefix $(HANDOFF_OUT)/$(1)/$(1),.v _SS.spef _FF.spef) \
	$(call handoff_libs,$(1),SS) $(call handoff_libs,$(1),FF) flow/handoff/timing.tcl

.PHONY: handoff handoff-timing handoff-selftest
handoff: $(HANDOFF_MANIFEST)

# copies
$(HANDOFF_OUT)/alf_stripe/alf_stripe.gds: $(RESULTS)/6_final.gds
$(HANDOFF_OUT)/alf_stripe/alf_stripe.v: $(RESULTS)/6_final.v
$(HANDOFF_OUT)/alf_stripe/alf_stripe_SS.spef: $(SIGNOFF_OUT)/parasitics/SS.spef
$(HANDOFF_OUT)/alf_stripe/alf_stripe_FF.spef: $(SIGNOFF_OUT)/parasitics/FF.spef
$(HANDOFF_OUT)/alf_top/alf_top.gds: $(TOP_RESULTS)/6_final.gds
$(HANDOFF_OUT)/alf_top/alf_top.v: $(TOP_RESULTS)/6_final.v
$(HANDOFF_OUT)/alf_top/alf_top_SS.spef: $(TOP_SIGNOFF_OUT)/parasitics/SS.spef
$(HANDOFF_OUT)/alf_top/alf_top_FF.spef: $(TOP_SIGNOFF_OUT)/parasitics/FF.spef
$(filter %.gds %.v %.spef,$(HANDOFF_STRIPE) $(HANDOFF_TOP)):
	mkdir -p $(@D) && cp $< $@

# SLVT count
$(HANDOFF_OUT)/alf_stripe/alf_stripe_slvt.txt: $(RESULTS)/6_final.v $(RESULTS)/6_final.def
$(HANDOFF_OUT)/alf_top/alf_top_slvt.txt: $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.def
$(filter %_slvt.txt,$(HANDOFF_STRIPE) $(HANDOFF_TOP)): scripts/count_slvt.py
	mkdir -p $(@D)
	python3 scripts/count_slvt.py $(filter %.v %.def,$^) > $@ || { cat $@; exit 1; }

# abstracts; the partition's M6 straps become supply pins, as in the top's
# own layout, while the top's M9 straps are pins already
$(HANDOFF_OUT)/alf_stripe/alf_stripe.lef: $(RESULTS)/6_final.odb flow/handoff/abstract.tcl
	$(call handoff_abstract,alf_stripe,M6)
$(HANDOFF_OUT)/alf_top/alf_top.lef: $(TOP_RESULTS)/6_final.odb flow/handoff/abstract.tcl
	$(call handoff_abstract,alf_top,)

handoff_abstract = mkdir -p $(@D) $(HANDOFF_WORK)/$(1) && env DB=$< STRAP_PINS=$(2) LEF_OUT=$@ \
	$(call layout_script,flow/handoff/abstract.tcl) > $(HANDOFF_WORK)/$(1)/abstract.log 2>&1 \
	|| { tail -5 $(HANDOFF_WORK)/$(1)/abstract.log; exit 1; }

# constraints of each mode, evaluated on the routed netlist and written as
# plain SDC, the port budgets as reference pins; write_sdc ties the port
# drivers to the slow library by name, which is dropped so that the file
# reads at either corner
HANDOFF_WRITTEN := $(foreach level,alf_stripe alf_top,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(level)/$(level)_$(mode).sdc)) \
	$(HANDOFF_WORK)/alf_top/alf_top_scan_change.sdc
.SECONDARY: $(HANDOFF_WRITTEN)
$(HANDOFF_WORK)/alf_stripe/alf_stripe_%.sdc: constraints/alf_stripe.sdc constraints/alf_stripe_%.sdc \
		$(call handoff_timing_inputs,alf_stripe)
	$(call handoff_write_sdc,alf_stripe,$*)
$(HANDOFF_WORK)/alf_top/alf_top_%.sdc: constraints/alf_top.sdc constraints/alf_top_%.sdc $(call handoff_timing_inputs,alf_top)
	$(call handoff_write_sdc,alf_top,$*)

define handoff_write_sdc
	mkdir -p $(@D)
	$(call handoff_timing,$(1),$(2),constraints/$(1)_$(2).sdc,$(@D)/$(1)_$(2)_write.log,SDC_OUT=$@.written)
	sed -e 's/^set_driving_cell -library [^ ]* /set_driving_cell /' $@.written > $@
endef

# SDC check: read alone in a fresh session, nothing missing, no endpoint
# unconstrained, worst setup and hold within 1 ps of the repository's
$(HANDOFF_OUT)/alf_stripe/alf_stripe_%.sdc: $(HANDOFF_WORK)/alf_stripe/alf_stripe_%.sdc flow/handoff/check_sdc.py
	$(call handoff_check_sdc,alf_stripe,$*)
$(HANDOFF_OUT)/alf_top/alf_top_%.sdc: $(HANDOFF_WORK)/alf_top/alf_top_%.sdc flow/handoff/check_sdc.py
	$(call handoff_check_sdc,alf_top,$*)

define handoff_check_sdc
	$(call handoff_timing,$(1),$(2),$<,$(<D)/$(1)_$(2)_check.log)
	python3 flow/handoff/check_sdc.py $< $(<D)/$(1)_$(2)_write.log $(<D)/$(1)_$(2)_check.log | tee $(<D)/$(1)_$(2)_check.txt
	mkdir -p $(@D) && cp $< $@
endef

# Liberty, each corner in a session of its own, since with several corners
# loaded the fast view takes the slow clock-to-output. The port drivers are
# left out, or the model would count them into every arc. The memories have
# a typical view only, which serves both corners.
$(HANDOFF_WORK)/alf_stripe/views.sdc: $(HANDOFF_OUT)/alf_stripe/alf_stripe_func.sdc
$(HANDOFF_WORK)/alf_top/views.sdc: $(HANDOFF_OUT)/alf_top/alf_top_func.sdc
$(HANDOFF_WORK)/alf_stripe/views.sdc $(HANDOFF_WORK)/alf_top/views.sdc:
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_OUT)/alf_stripe/alf_stripe_%.lib: $(RESULTS)/6_final.odb $(HANDOFF_OUT)/alf_stripe/alf_stripe_%.spef \
		$(HANDOFF_WORK)/alf_stripe/views.sdc flow/handoff/liberty.tcl
	$(call handoff_liberty,alf_stripe,$*)
$(HANDOFF_OUT)/alf_top/alf_top_%.lib: $(TOP_RESULTS)/6_final.odb $(HANDOFF_OUT)/alf_top/alf_top_%.spef \
		$(HANDOFF_WORK)/alf_top/views.sdc $(HANDOFF_OUT)/alf_stripe/alf_stripe_%.lib flow/handoff/liberty.tcl
	$(call handoff_liberty,alf_top,$*)

handoff_liberty = env THREADS=$(HANDOFF_THREADS) LEVEL=$(1) CORNER=$(2) DB=$< LIBS='$(call handoff_libs,$(1),$(2))' \
	SDC=$(HANDOFF_WORK)/$(1)/views.sdc SPEF=$(HANDOFF_OUT)/$(1)/$(1)_$(2).spef LIB_OUT=$@ \
	$(call layout_script,flow/handoff/liberty.tcl) > $(HANDOFF_WORK)/$(1)/liberty_$(2).log 2>&1 \
	|| { tail -5 $(HANDOFF_WORK)/$(1)/liberty_$(2).log; exit 1; }

# kit cells missing from the SLVT-free platform
$(HANDOFF_REMOVED): flow/handoff/removed_cells.py $(wildcard $(HANDOFF_KIT)/lib/NLDM/* $(HANDOFF_KIT)/lef/* \
		$(PLATFORM_DIR)/lib/NLDM/* $(PLATFORM_DIR)/lef/*)
	mkdir -p $(@D)
	python3 flow/handoff/removed_cells.py $(HANDOFF_KIT) $(PLATFORM_DIR) > $@ || { grep '^FAIL' $@; exit 1; }

# manifest; it is written on every call to record the commit, and files that
# an earlier hand-off left in the levels' folders are removed first
$(HANDOFF_MANIFEST): $(HANDOFF_STRIPE) $(HANDOFF_TOP) $(HANDOFF_REMOVED) $(SIGNOFF_OUT)/report.json \
		$(TOP_SIGNOFF_OUT)/report.json scripts/handoff_manifest.py FORCE
	find $(HANDOFF_OUT)/alf_stripe $(HANDOFF_OUT)/alf_top -type f $(foreach file,$(HANDOFF_STRIPE) $(HANDOFF_TOP),! -path '$(file)') \
		-printf 'handoff: removed %p, which this hand-off does not make\n' -delete
	python3 scripts/handoff_manifest.py $@ --level alf_stripe $(SIGNOFF_OUT)/report.json $(HANDOFF_STRIPE) \
		--level alf_top $(TOP_SIGNOFF_OUT)/report.json $(HANDOFF_TOP) --common $(HANDOFF_REMOVED)

# top timing from the handed-over files alone
HANDOFF_TIMING_FILES := $(addprefix $(HANDOFF_OUT)/alf_top/alf_top,.v _SS.spef _FF.spef _func.sdc _shift.sdc) \
	$(addprefix $(HANDOFF_OUT)/alf_stripe/alf_stripe,_SS.lib _FF.lib)
handoff-timing: $(HANDOFF_TIMING_FILES)
	mkdir -p $(HANDOFF_WORK)/timing
	for mode in $(HANDOFF_MODES); do \
		$(call handoff_timing,alf_top,$$mode,$(HANDOFF_OUT)/alf_top/alf_top_$$mode.sdc,$(HANDOFF_WORK)/timing/alf_top_$$mode.log); \
	done
	cat $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/timing/alf_top_$(mode).log) | sed -n 's/^handoff: /handoff-timing: /p' \
		| tee $(HANDOFF_WORK)/timing/summary.txt
	test $$(wc -l < $(HANDOFF_WORK)/timing/summary.txt) -eq 4

# the own checks fail on bad inputs: an SDC with a Tcl line, a missing port,
# an output without delay and 10 ps more setup uncertainty, an SLVT cell, a
# strap layer that the partition leaves empty, a removed cell that is not
# SLVT, a missing file and a missing sign-off report
HANDOFF_SELFTEST := $(HANDOFF_WORK)/selftest
handoff-selftest: $(HANDOFF_WORK)/alf_stripe/alf_stripe_func.sdc $(addprefix $(HANDOFF_OUT)/alf_stripe/alf_stripe,.v _SS.spef _FF.spef) \
		$(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(SIGNOFF_OUT)/report.json
	rm -rf $(HANDOFF_SELFTEST) && mkdir -p $(HANDOFF_SELFTEST)
	{ sed -e '/get_ports {pix_ready}\]$$/d' -e 's/^set_clock_uncertainty -setup 35.000000 /set_clock_uncertainty -setup 45.000000 /' \
		$(HANDOFF_OUT)/alf_stripe/alf_stripe_func.sdc; printf 'set alf_mode func\nset_load 4 [get_ports no_such_port]\n'; } \
		> $(HANDOFF_SELFTEST)/bad.sdc
	$(call handoff_timing,alf_stripe,func,$(HANDOFF_SELFTEST)/bad.sdc,$(HANDOFF_SELFTEST)/sdc.log)
	! python3 flow/handoff/check_sdc.py $(HANDOFF_SELFTEST)/bad.sdc $(HANDOFF_WORK)/alf_stripe/alf_stripe_func_write.log \
		$(HANDOFF_SELFTEST)/sdc.log > $(HANDOFF_SELFTEST)/sdc.txt
	grep -A1 '^FAIL plain: 1 of' $(HANDOFF_SELFTEST)/sdc.txt | grep -q 'set alf_mode func'
	grep -A1 '^FAIL read: objects not found or commands doing nothing: 1' $(HANDOFF_SELFTEST)/sdc.txt | grep -q no_such_port
	grep -q '^FAIL endpoints: unconstrained endpoints: 1 pix_ready$$' $(HANDOFF_SELFTEST)/sdc.txt
	grep -q '^FAIL SS setup' $(HANDOFF_SELFTEST)/sdc.txt
	grep -q '^PASS SS hold' $(HANDOFF_SELFTEST)/sdc.txt

	sed -e '0,/INVx[0-9]*_ASAP7_75t_R /s//INVx2_ASAP7_75t_SL /' $(HANDOFF_OUT)/alf_stripe/alf_stripe.v > $(HANDOFF_SELFTEST)/slvt.v
	! python3 scripts/count_slvt.py $(HANDOFF_SELFTEST)/slvt.v $(RESULTS)/6_final.def > $(HANDOFF_SELFTEST)/slvt.txt
	grep -q ', 1 SLVT$$' $(HANDOFF_SELFTEST)/slvt.txt

	! env DB=$(RESULTS)/6_final.odb STRAP_PINS=M7 LEF_OUT=$(HANDOFF_SELFTEST)/m7.lef \
		$(call layout_script,flow/handoff/abstract.tcl) > $(HANDOFF_SELFTEST)/abstract.log 2>&1
	grep -q 'VDD has 0 straps on M7' $(HANDOFF_SELFTEST)/abstract.log

	mkdir -p $(addprefix $(HANDOFF_SELFTEST)/,kit/lib kit/lef platform/lib platform/lef)
	printf 'library (kit) {\n  cell (INVx1_ASAP7_75t_R) {\n  }\n  cell (INVx1_ASAP7_75t_SL) {\n  }\n}\n' > $(HANDOFF_SELFTEST)/kit/lib/cells.lib
	printf 'MACRO INVx1_ASAP7_75t_R\nEND INVx1_ASAP7_75t_R\nMACRO INVx1_ASAP7_75t_SL\nEND INVx1_ASAP7_75t_SL\n' > $(HANDOFF_SELFTEST)/kit/lef/cells.lef
	printf 'library (platform) {\n  cell (INVx1_ASAP7_75t_SL) {\n  }\n}\n' > $(HANDOFF_SELFTEST)/platform/lib/cells.lib
	printf 'MACRO INVx1_ASAP7_75t_SL\nEND INVx1_ASAP7_75t_SL\n' > $(HANDOFF_SELFTEST)/platform/lef/cells.lef
	! python3 flow/handoff/removed_cells.py $(HANDOFF_SELFTEST)/kit $(HANDOFF_SELFTEST)/platform > $(HANDOFF_SELFTEST)/removed.txt
	grep -q '^FAIL 1 cells removed that are not SLVT: INVx1_ASAP7_75t_R$$' $(HANDOFF_SELFTEST)/removed.txt
	grep -q '^FAIL liberty: 1 SLVT cells left' $(HANDOFF_SELFTEST)/removed.txt

	! python3 scripts/handoff_manifest.py $(HANDOFF_SELFTEST)/missing.json --level alf_stripe $(SIGNOFF_OUT)/report.json \
		$(HANDOFF_SELFTEST)/slvt.txt $(HANDOFF_SELFTEST)/absent.v 2> $(HANDOFF_SELFTEST)/missing.log
	grep -q 'absent.v is missing or empty' $(HANDOFF_SELFTEST)/missing.log
	! python3 scripts/handoff_manifest.py $(HANDOFF_SELFTEST)/report.json --level alf_stripe $(HANDOFF_SELFTEST)/no_report.json \
		$(HANDOFF_SELFTEST)/slvt.txt 2> $(HANDOFF_SELFTEST)/report.log
	grep -q 'sign-off report of alf_stripe' $(HANDOFF_SELFTEST)/report.log
	sed -E 's/"verdict": "[A-Z]+"/"verdict": "FAIL"/' $(SIGNOFF_OUT)/report.json > $(HANDOFF_SELFTEST)/failed_report.json
	python3 scripts/handoff_manifest.py $(HANDOFF_SELFTEST)/failed.json --level alf_stripe $(HANDOFF_SELFTEST)/failed_report.json \
		$(HANDOFF_SELFTEST)/slvt.txt > $(HANDOFF_SELFTEST)/failed.log
	grep -q 'verdict FAIL.*NOT SIGNED OFF' $(HANDOFF_SELFTEST)/failed.log
	@echo "handoff-selftest: the SDC, SLVT, abstract, removed-cell and manifest checks fail on their bad inputs"
