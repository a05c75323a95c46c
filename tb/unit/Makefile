# run from the project root: make -f tb/unit/Makefile [lanes] [faults]
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD := build/unit
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/alf_stripe.json"))["files"]))')
MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_128x64.sv tb/models/fakeram7_256x32.sv \
          tb/models/ICGx1_ASAP7_75t_R.sv
BENCH := tb/unit/alf_lb_column_tb.sv
VERILATOR := verilator --binary --timing --assert --x-assign unique --x-initial unique -Wno-fatal -j 3 \
             --top-module alf_lb_column_tb

# name:CTUs per stripe:picture heights:stripe
CASES := s1_h136:2:136:1 s0_h136:2:136:0 s5_h136:2:136:5 s2_h128:2:128:2 s2_wide_h128:3:128:2 \
         s3_wide_h256:3:256:3 s3_h256:2:256:3 s1_pictures:2:64,128,136,8,256:1 s4_wide_pictures:4:64,128,136,8,256:4 \
         s4_h264:2:264:4 s2_full_h264:10:264:2 s0_full_h136:10:136:0 s5_full_h256:10:256:5
CASE_NAMES := $(foreach case,$(CASES),$(word 1,$(subst :, ,$(case))))
MODEL_CASES := $(notdir $(patsubst %/,%,$(dir $(wildcard tests/cases/*/meta.hex))))

.PHONY: all lanes faults
all: $(BUILD)/lanes_1.done
lanes: $(BUILD)/lanes_1.done $(BUILD)/lanes_2.done

$(BUILD)/lanes_1/sim: $(RTL) $(MODELS) $(BENCH)
	mkdir -p $(BUILD)/lanes_1
	$(VERILATOR) -Mdir $(BUILD)/lanes_1/obj -o ../sim $(RTL) $(MODELS) $(BENCH) > $(BUILD)/lanes_1/build.log 2>&1

# two lanes from a copy of the package
$(BUILD)/lanes_2/sim: $(RTL) $(MODELS) $(BENCH)
	mkdir -p $(BUILD)/lanes_2
	sed 's/localparam int LUMA_LANES = 1;/localparam int LUMA_LANES = 2;/' rtl/alf_pkg.sv > $(BUILD)/lanes_2/alf_pkg.sv
	grep -q 'LUMA_LANES = 2;' $(BUILD)/lanes_2/alf_pkg.sv
	$(VERILATOR) -Mdir $(BUILD)/lanes_2/obj -o ../sim $(BUILD)/lanes_2/alf_pkg.sv $(filter-out rtl/alf_pkg.sv,$(RTL)) \
	  $(MODELS) $(BENCH) > $(BUILD)/lanes_2/build.log 2>&1

$(BUILD)/cases.done: tb/unit/column_stream.py
	mkdir -p $(BUILD)/cases
	for case in $(CASES); do \
	  IFS=: read name width heights stripe <<< "$$case"; \
	  python3 tb/unit/column_stream.py $(BUILD)/cases/$$name --make --width $$width --heights $$heights \
	    --stripe $$stripe --seed 7 --out $(BUILD)/cases/$$name/columns.hex; \
	done
	for name in $(MODEL_CASES); do \
	  mkdir -p $(BUILD)/cases/model_$$name; \
	  python3 tb/unit/column_stream.py tests/cases/$$name --out $(BUILD)/cases/model_$$name/columns.hex; \
	done
	touch $@

# each case plain, with 40% input gaps and 30% out_hold, and from random register and memory
# values with the reset 20 cycles late
LATE := +reset_late=20 +verilator+rand+reset+2 +verilator+seed+3
$(BUILD)/lanes_%.done: $(BUILD)/lanes_%/sim $(BUILD)/cases.done
	rm -f $(BUILD)/lanes_$*/summary.txt
	for name in $(CASE_NAMES) $(addprefix model_,$(MODEL_CASES)); do \
	  folder=$(BUILD)/cases/$$name; \
	  case $$name in model_*) folder=tests/cases/$${name#model_};; esac; \
	  expected=$(BUILD)/cases/$$name/columns.hex; \
	  count=$$(wc -l < $$expected); \
	  for run in "+valid=100 +hold=0" "+valid=60 +hold=30 +seed=5" "+valid=100 +hold=0 $(LATE)"; do \
	    result=$$($(BUILD)/lanes_$*/sim +case=$$folder +expected=$$expected +columns=$$count $$run 2>&1 | grep -v '^-' \
	              | tail -3 | tr '\n' ' ' || true); \
	    echo "$$name $$run: $$result" | tee -a $(BUILD)/lanes_$*/summary.txt; \
	  done; \
	done
	! grep -v ' PASS $$' $(BUILD)/lanes_$*/summary.txt
	touch $@

# each fault must stop the run with its own assertion, from a clean and from a late reset
FAULTS := occupancy:s1_h136:CTU~buffers~hold hold:s1_h136:samples~left~after~out_hold \
          halo:s1_h136:east~halo~ring~read halo:s5_h136:west~halo~ring~read overrun:s1_h136:halo~rings~hold

faults: $(BUILD)/lanes_1/sim $(BUILD)/cases.done
	for entry in $(FAULTS); do \
	  IFS=: read fault name message <<< "$$entry"; \
	  count=$$(wc -l < $(BUILD)/cases/$$name/columns.hex); \
	  for start in plain late; do \
	    extra=; if [ $$start = late ]; then extra="$(LATE)"; fi; \
	    log=$(BUILD)/fault_$${fault}_$${name}_$$start.log; \
	    $(BUILD)/lanes_1/sim +case=$(BUILD)/cases/$$name +expected=$(BUILD)/cases/$$name/columns.hex \
	      +columns=$$count +fault=$$fault $$extra > $$log 2>&1 || true; \
	    grep "Assertion failed.*$${message//\~/ }" $$log; \
	  done; \
	done
	count=$$(wc -l < $(BUILD)/cases/s1_h136/columns.hex); \
	$(BUILD)/lanes_1/sim +case=$(BUILD)/cases/s1_h136 +expected=$(BUILD)/cases/s1_h136/columns.hex \
	  +columns=$$count +corrupt=5000 > $(BUILD)/fault_corrupt.log 2>&1; \
	grep -A2 '^beat 5000' $(BUILD)/fault_corrupt.log; \
	grep -x FAIL $(BUILD)/fault_corrupt.log
