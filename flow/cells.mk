# cell counts of both levels, synthesized and routed, by unit and by what the
# layout added; the builds must exist, and nothing here rebuilds them
CELLS_REPORTS ?= $(BUILD)/reports
TOP_CELLS_REPORTS ?= $(TOP_REPORTS)

.PHONY: report-cells report-memory-clock check-cells-selftest
report-cells:
	mkdir -p $(CELLS_REPORTS) $(TOP_CELLS_REPORTS)
	python3 scripts/cell_breakdown.py --level $(LEVEL) --synth $(BUILD)/synth/netlist.v \
		--final $(RESULTS)/6_final.v --def $(RESULTS)/6_final.def > $(CELLS_REPORTS)/cells.rst
	python3 scripts/cell_breakdown.py --level alf_top --synth $(TOP_BUILD)/synth/netlist.v \
		--final $(TOP_RESULTS)/6_final.v --def $(TOP_RESULTS)/6_final.def > $(TOP_CELLS_REPORTS)/cells.rst
	cat $(CELLS_REPORTS)/cells.rst $(TOP_CELLS_REPORTS)/cells.rst

# the memories' clock lead on the routed partition, each corner in a session
# of its own on the sign-off run's netlist and parasitics
report-memory-clock:
	mkdir -p $(CELLS_REPORTS)
	for corner in SS FF; do \
		CORNER=$$corner REPORTS=$(CELLS_REPORTS) PLATFORM_DIR=$(PLATFORM_DIR) TOP=$(LEVEL) \
			NETLIST=$(SIGNOFF_OUT)/layout/final.v SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef SDC=constraints/$(LEVEL).sdc \
			$(call layout_script,flow/report_memory_clock.tcl) > $(CELLS_REPORTS)/memory_clock_$$corner.log 2>&1 || exit 1; \
	done
	cat $(CELLS_REPORTS)/memory_clock_SS.txt $(CELLS_REPORTS)/memory_clock_FF.txt

# the breakdown fails on a cut netlist, and counts a cell of unknown name as other
check-cells-selftest:
	rm -rf $(CELLS_REPORTS)/cells_selftest && mkdir -p $(CELLS_REPORTS)/cells_selftest
	head -c 2000000 $(BUILD)/synth/netlist.v > $(CELLS_REPORTS)/cells_selftest/cut.v
	! python3 scripts/cell_breakdown.py --level $(LEVEL) --synth $(CELLS_REPORTS)/cells_selftest/cut.v \
		--final $(RESULTS)/6_final.v 2> $(CELLS_REPORTS)/cells_selftest/cut.log
	grep 'cell_breakdown: .*cut.v' $(CELLS_REPORTS)/cells_selftest/cut.log
	sed '0,/ hold[0-9]* (/s// spare_cell (/' $(RESULTS)/6_final.v > $(CELLS_REPORTS)/cells_selftest/renamed.v
	python3 scripts/cell_breakdown.py --level $(LEVEL) --synth $(BUILD)/synth/netlist.v \
		--final $(CELLS_REPORTS)/cells_selftest/renamed.v > $(CELLS_REPORTS)/cells_selftest/renamed.rst
	grep -E '^other +0 +1$$' $(CELLS_REPORTS)/cells_selftest/renamed.rst
