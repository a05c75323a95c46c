# the three hard places as built, from the sign-off runs' netlists and
# extraction and the routed top's DEF, which must exist; nothing here rebuilds them
HARD_PLACES_OUT ?= build/hard_places
HARD_PLACES_INPUTS = $(SIGNOFF_OUT)/layout/final.v $(SIGNOFF_OUT)/parasitics/SS.spef \
	$(TOP_SIGNOFF_OUT)/layout/final.v $(TOP_SIGNOFF_OUT)/parasitics/SS.spef \
	$(TOP_STRIPE_SIGNOFF)/layout/final.v $(TOP_STRIPE_SIGNOFF)/parasitics/SS.spef \
	$(TOP_FINAL).def $(TOP_STRIPE_LEF)
HARD_PLACES_TECH_LEF = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef

# $(call hard_places_session,partition or top,netlist of the partition,extra settings,log)
define hard_places_session
	env HARD_PLACES_SESSION=$(1) HARD_PLACES_LIBS='$(call TOP_CORNER_LIBS,SS)' HARD_PLACES_OUT=$(basename $(4)).rst \
		STRIPE_NETLIST=$(2) $(3) $(call layout_script,flow/report_hard_places.tcl) > $(4) 2>&1
endef

.PHONY: report-hard-places report-hard-places-selftest
report-hard-places:
	@for file in $(HARD_PLACES_INPUTS); do test -f $$file || { echo "report-hard-places: $$file is missing"; exit 1; }; done
	rm -rf $(HARD_PLACES_OUT) && mkdir -p $(HARD_PLACES_OUT)
	$(call hard_places_session,partition,$(SIGNOFF_OUT)/layout/final.v,STRIPE_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef \
		HARD_PLACES_SDC=constraints/alf_stripe.sdc,$(HARD_PLACES_OUT)/partition.log) \
		|| { tail -5 $(HARD_PLACES_OUT)/partition.log; exit 1; }
	$(call hard_places_session,top,$(TOP_STRIPE_SIGNOFF)/layout/final.v,STRIPE_SPEF=$(TOP_STRIPE_SIGNOFF)/parasitics/SS.spef \
		TOP_NETLIST=$(TOP_SIGNOFF_OUT)/layout/final.v TOP_SPEF=$(TOP_SIGNOFF_OUT)/parasitics/SS.spef \
		HARD_PLACES_SDC=$(TOP_SDC),$(HARD_PLACES_OUT)/top.log) \
		|| { tail -5 $(HARD_PLACES_OUT)/top.log; exit 1; }
	python3 scripts/spine_crossing.py --def $(TOP_FINAL).def --tech-lef $(HARD_PLACES_TECH_LEF) \
		--block-lef $(TOP_STRIPE_LEF) > $(HARD_PLACES_OUT)/spine.rst
	cat $(addprefix $(HARD_PLACES_OUT)/,partition.rst top.rst spine.rst) > $(HARD_PLACES_OUT)/hard_places.rst
	cat $(HARD_PLACES_OUT)/hard_places.rst

# the partition's session stops on a netlist in which no luma filter register
# is found, and the cross-section on a DEF without its nets
report-hard-places-selftest:
	rm -rf $(HARD_PLACES_OUT)/selftest && mkdir -p $(HARD_PLACES_OUT)/selftest
	sed 's/u_luma_filter\./u_luma_stage./g' $(SIGNOFF_OUT)/layout/final.v > $(HARD_PLACES_OUT)/selftest/renamed.v
	! $(call hard_places_session,partition,$(HARD_PLACES_OUT)/selftest/renamed.v,STRIPE_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef \
		HARD_PLACES_SDC=constraints/alf_stripe.sdc,$(HARD_PLACES_OUT)/selftest/partition.log)
	grep -q 'hard places: no register matches .*u_luma_filter' $(HARD_PLACES_OUT)/selftest/partition.log
	test ! -e $(HARD_PLACES_OUT)/selftest/partition.rst
	sed '/^NETS /,/^END NETS/d' $(TOP_FINAL).def > $(HARD_PLACES_OUT)/selftest/no_nets.def
	! python3 scripts/spine_crossing.py --def $(HARD_PLACES_OUT)/selftest/no_nets.def --tech-lef $(HARD_PLACES_TECH_LEF) \
		--block-lef $(TOP_STRIPE_LEF) > $(HARD_PLACES_OUT)/selftest/spine.rst 2> $(HARD_PLACES_OUT)/selftest/spine.log
	grep -q '^spine_crossing: .*no NETS' $(HARD_PLACES_OUT)/selftest/spine.log
	@echo "report-hard-places-selftest: the timing session and the cross-section fail on their bad inputs"
