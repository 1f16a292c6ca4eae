# Albula-DPD

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

all:

# Design
export FLOW_HOME ?= /opt/orfs/flow
design = $(shell python3 -c 'import json; d = json.load(open("design.json")); print($(1))')
TOP := $(call design,d["top"])
RTL := $(call design," ".join(d["files"]))
CLOCK := $(call design,d["clocks"][0]["port"])
PERIOD_NS := $(call design,d["clocks"][0]["period_ns"])
FUNC_SDC := flow/constraints/dpd_func.sdc

# Bench
BENCH_TOP := $(call design,d["bench"]["top"])
BENCH_FILES := $(call design," ".join(d["bench"]["files"]))
BENCH_TIMESCALE := $(call design,d["bench"]["timescale"])
BENCH_TESTS := $(call design," ".join(run.removeprefix("+test=") for run in d["bench"]["plusargs"]))
LANES := $(shell sed -n 's/.*parameter int LANES = \([0-9]\).*/\1/p' rtl/dpd.sv)
CASES := $(foreach test,$(BENCH_TESTS),tests/cases/$(test).stim tests/cases/$(test).exp)
SIM_MODELS := tb/models/fakeram7_128x64.sv
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Outputs
BUILD := build
SIM_DIR := $(BUILD)/sim
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC := $(SYNTH_DIR)/$(TOP).sdc
EQUIV_DIR := $(BUILD)/equiv

include tools/tools.mk
include flow/flow.mk

all: cases sim synth equiv

.PHONY: all cases sim synth equiv signoff-early ci

# Cases from the reference model
cases:
	python3 model/gen_cases.py --lanes $(LANES)

$(CASES) &: model/gen_cases.py model/dpd_model.py rtl/dpd.sv
	python3 model/gen_cases.py --lanes $(LANES)

# Bench runs on the RTL
sim: $(BENCH_TESTS:%=$(SIM_DIR)/%.log)

$(SIM_DIR)/%.log: $(RTL) $(BENCH_FILES) $(SIM_MODELS) tests/cases/%.stim tests/cases/%.exp
	@mkdir -p $(SIM_DIR)
	@echo "sim: $*"
	$(call simulate,$(BENCH_TOP),$(BENCH_TIMESCALE),$(CELL_MODELS),$(SIM_MODELS) $(RTL) $(BENCH_FILES),+test=$* +period_ns=$(PERIOD_NS)) > $@.run 2>&1 || true
	@grep '^FIGURE' $@.run || true
	@if [ "$$(grep -E '^BENCH (PASS|FAIL)' $@.run | tail -n 1)" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $@.run; then \
	    mv $@.run $@; echo "sim: $* passed"; \
	else \
	    echo "sim: $* failed, see $@.run"; exit 1; \
	fi

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST) $(SYNTH_SDC) &: $(RTL) $(FUNC_SDC) tools/synth.tcl
	@mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR),$(FUNC_SDC),$(RTL)) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/modules.txt $(SYNTH_DIR)/thresholds.txt

# Equivalence of the netlist with the RTL, in functional mode
equiv: $(EQUIV_DIR)/passed

$(EQUIV_DIR)/passed: $(SYNTH_NETLIST) tools/equivalence_job.py
	$(call equiv_prepare,$(EQUIV_DIR),$(TOP),$(CLOCK),$(SYNTH_NETLIST),$(SYNTH_DIR),scan_en=0,scan_out,$(RTL))
	$(call equiv_run,$(EQUIV_DIR)) 2>&1 | tail -n 3
	touch $@

# Constraints against the limits, on the synthesized netlist
signoff-early: $(SYNTH_NETLIST)
	signoff run signoff/dpd.toml --early $(SYNTH_NETLIST) --out $(BUILD)/synth/signoff-early

# Continuous integration
ci: $(CASES)
	signoff run signoff/dpd.toml --only lock,design,bench --out $(BUILD)/signoff-ci
	$(MAKE) synth
