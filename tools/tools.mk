# tool binding of the flow: synthesis is gatesyn, the layout steps run on
# laypnr, which takes OpenROAD's commands and the ORFS stage scripts

SYNTHESIS_EXE := /usr/local/bin/gatesyn
LAYOUT_EXE := /usr/local/bin/laypnr
EQUIVALENCE_EXE := /usr/local/bin/eqcheck
TOOL_VERSIONS = $(SYNTHESIS_EXE) --version; $(LAYOUT_EXE) -version; $(EQUIVALENCE_EXE) --version; $(SIMULATOR_EXE) --version

# synthesis at SS 0.63 V 100 C, RVT and LVT, macros' views last
SYNTH_THREADS := 8
SYNTH_VTS := RVT LVT
SYNTH_LIB_NAMES := SIMPLE_%_SS_nldm_211120.lib.gz AO_%_SS_nldm_211120.lib.gz OA_%_SS_nldm_211120.lib.gz \
                   INVBUF_%_SS_nldm_220122.lib.gz SEQ_%_SS_nldm_220123.lib
SYNTH_LIBS = $(foreach vt,$(SYNTH_VTS),$(foreach name,$(SYNTH_LIB_NAMES),$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt),$(name))))
SYNTH_MACRO_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
SYNTH_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)

# $(call synthesize,top,rtl files,sdc,out dir)
synthesize = SYNTH_TOP='$(1)' SYNTH_RTL='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' \
	SYNTH_THREADS='$(SYNTH_THREADS)' SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_MACRO_LIBS='$(SYNTH_MACRO_LIBS)' \
	SYNTH_LEFS='$(SYNTH_LEFS)' SYNTH_DONT_USE='$(DONT_USE_CELLS)' \
	$(SYNTHESIS_EXE) tools/synth.tcl > $(4)/synth.log 2>&1 \
	&& ! grep -E '^(Warning|Error): \[SDC-' $(4)/synth.log

# settings of the layout steps that only laypnr takes: the tree builder
# spends skew on timing up to a tenth of the period unless -max_skew bounds
# it, and sign-off holds the port registers within 5% of the period of the mean
LAYOUT_HOOKS := tools/net_layers.tcl
LAYOUT_FLOW_ARGS := CTS_ARGS='-max_skew 30' NET_LAYERS_TCL=$(CURDIR)/tools/net_layers.tcl

# $(call layout_script,script) runs one of the flow's own Tcl scripts
layout_script = $(LAYOUT_EXE) -no_splash -exit $(1)

# $(call simulate,top,files,defines,log) runs a gate-level bench in poppy,
# four-state, without the cells' timing; it exits 1 on $$error
SIMULATOR_EXE := /usr/local/bin/poppy
simulate = $(SIMULATOR_EXE) sim --top $(1) -nospecify --threads $(SYNTH_THREADS) $(foreach define,$(3),-D $(define)) $(2) > $(4) 2>&1

# $(call prove_equal,top,clocks,rtl files,netlist,synthesis stages,work dir,more ref options)
# proves the netlist equal to the RTL with scan_en held low and the scan
# outputs left out; clocks are separated by commas, and the seventh
# argument may name black boxes; eqcheck runs in the real folder, its
# inputs one below
prove_equal = work=$$(realpath -m $(6)) && rm -rf $$work && mkdir -p $$work/in \
	&& $(SYNTHESIS_EXE) ref --top $(1) $(foreach lib,$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS),--lib $(lib)) $(7) \
		-o $$work/in/ref.v --findings $$work/in/findings.txt --remove-port scan_out $(3) > $$work/ref.log 2>&1 \
	&& python3 tools/equiv.py $$work $(1) $(2) $(4) $(5) scan_out $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS) \
	&& cd $$work && $(EQUIVALENCE_EXE) --config job.yaml > run.log 2>&1; status=$$?; tail -1 $$work/run.log; exit $$status

# $(call synth_summary,out dir) prints synthesis's closing line on cells and timing
synth_summary = grep -h 'FLOW-040' $(1)/synth.log

# $(call route_summary,log) prints global routing's last word on overflow
route_summary = grep -h 'GRT-9010\|GRT-9011' $(1) | tail -2
