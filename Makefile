# Albula-DPD

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:

all:

# Speed grade
# GRADE=1474 builds the 1474.56 MHz grade from its own design file into build/1474, GRADE=rf the register-file
# derivative of release 2.2 into build/rf, and the default is the 1228.8 MHz grade. The design file gives the
# grade's clock period to the constraints through DPD_DESIGN.
# DPD_SLVT_LIMIT is the grade's SLVT share in percent, which scripts/vt_share.tcl holds: 5.5 for the 1228.8 MHz
# grade from release 1.2 on and for the derivative, and the specification's 35 for the 1474.56 MHz grade
# (doc/plan.rst, sections Power and area and Speed grade 1474.56 MHz).
GRADE ?= 1228
ifeq ($(GRADE),1474)
DESIGN_FILE := design-1474.json
BUILD := build/1474
SIGNOFF_CONFIG := signoff/dpd-1474.toml
CASE_DIR := tests/cases/1474
CASE_GRADE := 1474.56
CASE_SWITCH :=
CI_SIGNOFF := lock,design,bench
SLVT_LIMIT := 35
else ifeq ($(GRADE),1228)
DESIGN_FILE := design.json
BUILD := build
SIGNOFF_CONFIG := signoff/dpd.toml
CASE_DIR := tests/cases
CASE_GRADE := 1228.8
CASE_SWITCH :=
CI_SIGNOFF := lock,design,bench,mutants,coverage
SLVT_LIMIT := 5.5
else ifeq ($(GRADE),rf)
# The derivative has the function of release 2.1: its RTL is rtl/ with the return to bypass patched into a copy,
# and its cases come from the model with the same switch.
DESIGN_FILE := design-rf.json
BUILD := build/rf
SIGNOFF_CONFIG := signoff/dpd-rf.toml
CASE_DIR := tests/cases/rf
CASE_GRADE := 1228.8
CASE_SWITCH := --return-to-bypass
CI_SIGNOFF := lock,design,bench
SLVT_LIMIT := 5.5
RF_PATCH := eco/return_to_bypass.patch
else
$(error GRADE must be 1228, 1474 or rf, not $(GRADE))
endif
export DPD_DESIGN := $(abspath $(DESIGN_FILE))
export DPD_GRADE := $(GRADE)
export DPD_SLVT_LIMIT := $(SLVT_LIMIT)

# Design
export FLOW_HOME ?= /opt/orfs/flow
design = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_FILE)")); print($(1))')
TOP := $(call design,d["top"])
RTL := $(call design," ".join(d["files"]))
DEFINES := $(call design," ".join(f"{name}={value}" for name, value in (d.get("defines") or {}).items()))
CLOCK := $(call design,d["clocks"][0]["port"])
PERIOD_NS := $(call design,d["clocks"][0]["period_ns"])
FUNC_SDC := flow/constraints/dpd_func.sdc

# Bench
BENCH_TOP := $(call design,d["bench"]["top"])
BENCH_FILES := $(call design," ".join(d["bench"]["files"]))
BENCH_TIMESCALE := $(call design,d["bench"]["timescale"])
BENCH_TESTS := $(call design," ".join(run.split()[0].removeprefix("+test=") for run in d["bench"]["plusargs"]))
LANES := $(shell sed -n 's/.*parameter int LANES = \([0-9]\).*/\1/p' rtl/dpd.sv)
CASES := $(foreach test,$(BENCH_TESTS),$(CASE_DIR)/$(test).stim $(CASE_DIR)/$(test).exp)
export MACROS := $(call design," ".join(d["macros"]))
export DPD_MACROS := $(MACROS)
SIM_MODELS := $(MACROS:%=tb/models/%.sv)
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Outputs
STAMPS := $(BUILD)/stamps
SIM_DIR := $(BUILD)/sim
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC := $(SYNTH_DIR)/$(TOP).sdc
EQUIV_DIR := $(BUILD)/equiv
PLACED_DIR := $(BUILD)/placed
PLACED_NETLIST := $(PLACED_DIR)/$(TOP).v
CHECKS_DIR := $(BUILD)/checks

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
# The ECO patches a released layout, which the derivative is not: its function of release 2.1 is in its RTL.
ifneq ($(GRADE),rf)
include flow/eco.mk
endif

all: cases sim synth equiv layout

.PHONY: all cases sim synth equiv equiv-release placed layout signoff signoff-grade lef-compare lef-pin-order eco-release eco-rehearsal placed-netlist placed-check placed-equiv placed-floorplan \
	signoff-early placed-timing formal-rf formal-r21 rf-gate-mutant macro-gates tools-present signoff-ci ci signoff checks vt-share vt-share-stops utilization clock-report slice-check \
	reset-check scan-check stage-slack routed-floorplan formal spare-check hold-buffers power-breakdown register-check zone-density FORCE

# Content stamps
# Each stage depends on the stamp of its inputs, which is rewritten only when their checksums change. A file
# that is merely newer redoes nothing.
$(STAMPS)/%.sum: $$(inputs_$$*) FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(inputs_$*) > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "stamp: $* changed"; fi

FORCE:

.PRECIOUS: $(STAMPS)/%.sum

# Cases from the reference model
inputs_cases := model/gen_cases.py model/dpd_model.py rtl/dpd.sv

cases: $(CASES)

$(CASES) &: $(STAMPS)/cases.sum
	python3 model/gen_cases.py --lanes $(LANES) --grade $(CASE_GRADE) $(CASE_SWITCH) --out $(CASE_DIR)

# The derivative's RTL: a copy of rtl/ with the return to bypass patched in, as the ECO stage makes it
ifdef RF_PATCH
inputs_rf-rtl := $(wildcard rtl/*.sv) $(RF_PATCH)

$(RTL) &: $(STAMPS)/rf-rtl.sum
	rm -rf $(BUILD)/rtl
	mkdir -p $(BUILD)
	cp -r rtl $(BUILD)/
	patch -p1 -d $(BUILD) -i $(CURDIR)/$(RF_PATCH)
endif

# Bench runs on the RTL
$(foreach test,$(BENCH_TESTS),$(eval inputs_sim-$(test) := \
	$(RTL) $(BENCH_FILES) $(SIM_MODELS) $(CASE_DIR)/$(test).stim $(CASE_DIR)/$(test).exp tools/tools.mk))

sim: $(BENCH_TESTS:%=$(SIM_DIR)/%.log)

$(SIM_DIR)/%.log: $(STAMPS)/sim-%.sum
	@mkdir -p $(SIM_DIR)
	@echo "sim: $*"
	$(call simulate,$(BENCH_TOP),$(BENCH_TIMESCALE),$(CELL_MODELS),$(SIM_MODELS) $(RTL) $(BENCH_FILES),+test=$* +cases=$(CASE_DIR) +period_ns=$(PERIOD_NS),$(DEFINES)) > $@.run 2>&1 || true
	@grep '^FIGURE' $@.run || true
	@if [ "$$(grep -E '^BENCH (PASS|FAIL)' $@.run | tail -n 1)" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $@.run; then \
	    mv $@.run $@; echo "sim: $* passed"; \
	else \
	    echo "sim: $* failed, see $@.run"; exit 1; \
	fi

# Synthesis
inputs_synth := $(RTL) $(FUNC_SDC) $(DESIGN_FILE) tools/synth.tcl tools/tools.mk

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST) $(SYNTH_SDC) &: $(STAMPS)/synth.sum
	@mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR),$(FUNC_SDC),$(RTL),$(DEFINES)) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/modules.txt $(SYNTH_DIR)/thresholds.txt

# Equivalence of the netlist with the RTL, in functional mode
inputs_equiv := $(SYNTH_NETLIST) $(RTL) $(DESIGN_FILE) tools/equivalence_job.py tools/tools.mk

equiv: $(EQUIV_DIR)/passed

$(EQUIV_DIR)/passed: $(STAMPS)/equiv.sum
	$(call equiv_prepare,$(EQUIV_DIR),$(TOP),$(CLOCK),$(SYNTH_NETLIST),$(SYNTH_DIR),scan_en=0,scan_out,$(RTL),$(DEFINES))
	$(call equiv_run,$(EQUIV_DIR)) 2>&1 | tail -n 3
	touch $@

# Equivalence of the netlist with the RTL of release 1.3, which the 1228.8 MHz grade must keep
RELEASE_COMMIT := e264160
RELEASE_EQUIV_DIR := $(BUILD)/equiv-release

equiv-release: $(SYNTH_NETLIST)
	@test "$(GRADE)" = 1228 || { echo "equiv-release: only the 1228.8 MHz grade keeps release 1.3"; exit 1; }
	rm -rf $(RELEASE_EQUIV_DIR)/rtl
	mkdir -p $(RELEASE_EQUIV_DIR)/rtl
	git archive $(RELEASE_COMMIT) rtl | tar -x -C $(RELEASE_EQUIV_DIR)
	$(call equiv_prepare,$(RELEASE_EQUIV_DIR)/job,$(TOP),$(CLOCK),$(SYNTH_NETLIST),$(SYNTH_DIR),scan_en=0,scan_out,$(addprefix $(RELEASE_EQUIV_DIR)/,$(RTL)),)
	$(call equiv_run,$(RELEASE_EQUIV_DIR)/job) 2>&1 | tail -n 3

# Layout
# The flow's own rules go by dates, so they are called only when the content of the layout's inputs changes.
inputs_layout := $(SYNTH_NETLIST) $(SYNTH_SDC) tools/tools.mk flow/flow.mk flow/config.mk \
	$(wildcard flow/constraints/*.sdc flow/scripts/*.tcl) $(PNR_PLACE_TCL)

placed: $(STAMPS)/placed.done

layout: $(STAMPS)/layout.done

$(STAMPS)/placed.done: $(STAMPS)/layout.sum
	$(MAKE) --no-print-directory place
	touch $@

$(STAMPS)/layout.done: $(STAMPS)/layout.sum
	$(MAKE) --no-print-directory final
	touch $@

# Placed netlist and its equivalence with the RTL
# The chains are stitched by now, so scan_en is held low and scan_out is left out, as for the synthesized netlist.
inputs_placed-netlist := scripts/write_netlist.tcl
inputs_placed-equiv := $(PLACED_NETLIST) $(SYNTH_NETLIST) $(RTL) tools/equivalence_job.py tools/tools.mk

placed-netlist: $(PLACED_NETLIST)

$(PLACED_NETLIST): $(STAMPS)/placed.done $(STAMPS)/placed-netlist.sum
	@mkdir -p $(@D)
	ODB_FILE=$(flow_results)/3_place.odb VERILOG_FILE=$(abspath $@) $(PNR_EXE) -exit scripts/write_netlist.tcl

placed-equiv: $(PLACED_DIR)/equiv/passed

$(PLACED_DIR)/equiv/passed: $(STAMPS)/placed-equiv.sum
	$(call equiv_prepare,$(PLACED_DIR)/equiv,$(TOP),$(CLOCK),$(PLACED_NETLIST),$(SYNTH_DIR),scan_en=0,scan_out,$(RTL),$(DEFINES))
	$(call equiv_run,$(PLACED_DIR)/equiv) 2>&1 | tail -n 3
	touch $@

# Checks of the placed design
run_check = $(OPENROAD) -no_init -no_splash -exit

placed-check: placed
	@mkdir -p $(PLACED_DIR)
	CHECK_DEF=$(flow_results)/3_place.def CHECK_SDC=$(FUNC_SDC) $(run_check) scripts/placed_check.tcl \
		| tee $(PLACED_DIR)/placed_check.log

# Setup at SS on the placed layout, an estimate before the clock tree and repair
placed-timing: placed
	@mkdir -p $(PLACED_DIR)
	CHECK_DEF=$(flow_results)/3_place.def CHECK_SDC=$(FUNC_SDC) $(run_check) scripts/placed_timing.tcl \
		> $(PLACED_DIR)/placed_timing.log
	@grep -E '^(Endpoint|---|[^ ].* \(MET\)|.*VIOLATED|placed_timing)' $(PLACED_DIR)/placed_timing.log | head -n 12

placed-floorplan: placed
	@mkdir -p $(PLACED_DIR)
	CHECK_DEF=$(flow_results)/3_place.def CHECK_SLOTS=$(flow_results)/3_slices.csv \
		$(run_check) scripts/check_floorplan.tcl | tee $(PLACED_DIR)/check_floorplan.log

signoff-early: placed
	signoff run $(SIGNOFF_CONFIG) --early $(flow_results)/3_place.def --out $(BUILD)/signoff-early

# Continuous integration
tools-present:
	@for tool in $(SYNTH_EXE) $(PNR_EXE) $(SIM_EXE) $(EQUIV_EXE); do \
	    command -v $$tool > /dev/null || { echo "ci: $$tool is not installed"; exit 1; }; \
	done

signoff-ci: cases
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF) --out $(BUILD)/signoff-ci

# Both grades and the register-file derivative through synthesis, the register check, placement, the placed
# equivalence, the early sign-off and the floorplan check, and each base's bench on the RTL of release 2.1 (release
# 2.0 with the return to bypass patched in), which is the derivative's own RTL. Mutants and coverage run in CI for
# the 1228.8 MHz grade and in make signoff for all three. The ECO itself, the clock tree, routing and everything
# after them run only in make signoff.
ci_grade := signoff-ci synth register-check placed placed-check placed-equiv signoff-early placed-floorplan
ci_base := $(ci_grade) eco-sim

ci: tools-present formal formal-rf formal-r21
	bash tests/lef_pin_order.sh
	$(MAKE) --no-print-directory GRADE=1228 $(ci_base) vt-share-stops
	$(MAKE) --no-print-directory GRADE=1474 $(ci_base)
	$(MAKE) --no-print-directory GRADE=rf $(ci_grade) rf-gate-mutant
	@echo "ci: passed"

# Proofs that the surviving mutants of the decoder and the tables change no macro access and no output, that
# the top keeps the premises of the proofs, and that the compressor bits which the RTL leaves out are zero
# Each proof on RTL that reads the grade runs at both grades, and the others once for both. FORMAL_JOBS sets how
# many run at a time, four unless set.
formal:
	bash tests/formal/run.sh --grade both \
		survivor reach count_inverted free_header gate_enable gate_enable_reach gate_closed slot slot_unreset \
		tables tables_reach tables_free_premise tables_we_unreset tables_premise tables_premise_unreset \
		output_flow output_flow_wrong_stage output_flow_unmasked
	bash tests/formal/constant_bits.sh --grade both

# Proofs that the derivative's surviving mutants and the hand-made mutants of the return logic change no output,
# each with a visible mutant that must fail
RF_PROOFS := rf_tables_hold rf_tables_read_gate rf_tables_read_on_write rf_tables_read_always rf_tables_reach \
	rf_tables_write_late rf_tables_premise rf_tables_premise_unreset rf_output_flow rf_output_flow_unmasked \
	rf_select_flow rf_select_flow_reach rf_select_flow_ungated rf_return_arm rf_return_disarm rf_return_bypass \
	rf_return_reach rf_return_cancel rf_survivor rf_survivor_count_inverted rf_slot rf_slot_unreset

formal-rf:
	$(MAKE) --no-print-directory GRADE=rf build/rf/rtl/dpd.sv
	bash tests/formal/run.sh $(RF_PROOFS)

# Proofs that release 2.1's bank-0 select survivors and the hand-made return mutants change no output, on its RTL
# with the SRAM wrapper at both grades, each with a visible mutant that must fail
# The grade and ECO are named, so that a GRADE or ECO on the command line does not pass into the sub-makes.
R21_PROOFS := r21_select_flow r21_select_flow_reach r21_select_flow_ungated r21_return_arm r21_return_disarm \
	r21_return_bypass r21_return_reach r21_return_cancel

formal-r21:
	$(MAKE) --no-print-directory GRADE=1228 ECO=return eco-rtl
	$(MAKE) --no-print-directory GRADE=1474 ECO=return eco-rtl
	bash tests/formal/run.sh --grade both $(R21_PROOFS)

# The bench on the derivative with its write clock gate a cycle late, which must fail, and on the RTL as it is
rf-gate-mutant: $(RTL) $(CASES)
	@test "$(GRADE)" = rf || { echo "rf-gate-mutant: only the register-file derivative (GRADE=rf)"; exit 1; }
	bash tests/rf_gate_mutant.sh --simulator '$(call simulate,$(BENCH_TOP),$(BENCH_TIMESCALE),$(CELL_MODELS),,,$(DEFINES))' \
		--models '$(SIM_MODELS)' --bench '$(BENCH_FILES)' --cases $(CASE_DIR) --period $(PERIOD_NS) $(RTL)

# Setup at SS and hold at FF on the enables of the register files' 16 clock gates, on sign-off's parasitics
rf_gate_tables := u_static_bank0 u_static_bank1 $(foreach pair,0 1 2,$(foreach bank,0 1,gen_pair\[$(pair)\].u_kernel_bank$(bank)))
rf_gate_pins := $(foreach table,$(rf_gate_tables),$(foreach port,read write,u_tables.$(table).u_$(port)_gate.u_icg/ENA))
rf_gate_slack = CHECK_DEF=$(flow_results)/6_final.def CHECK_SDC=$(FUNC_SDC) CHECK_SPEF=$(BUILD)/signoff/full/parasitics/$(1).spef \
	CHECK_CORNER=$(1) CHECK_PINS='$(rf_gate_pins)' $(run_check) scripts/pin_slack.tcl

macro-gates: $(CHECKS_DIR)/6_final.def
	@test "$(GRADE)" = rf || { echo "macro-gates: only the register-file derivative (GRADE=rf) gates its macro clocks"; exit 1; }
	$(call rf_gate_slack,SS) | tee $(CHECKS_DIR)/macro_gates_ss.log
	$(call rf_gate_slack,FF) | tee $(CHECKS_DIR)/macro_gates_ff.log

# Registers of the synthesized netlist, none of them constant, unobserved or equal to another
register-check: $(SYNTH_NETLIST)
	python3 scripts/register_check.py $(SYNTH_NETLIST) --liberty-list $(SYNTH_DIR)/liberty.txt \
		--report $(SYNTH_DIR)/registers.txt

# Own checks on the newest layout that the flow has written
layout_stages := 3_place 4_cts 5_route 6_final
reached_stage := $(lastword $(foreach stage,$(layout_stages),$(if $(wildcard $(flow_results)/$(stage).odb),$(stage))))
reached_def := $(CHECKS_DIR)/$(or $(reached_stage),3_place).def
# The clock report reads the parasitics that sign-off extracted at each corner where sign-off read the DEF that is
# there now, and the flow's own otherwise. The match goes by checksum, not by date.
signoff_report := $(BUILD)/signoff/full/report.json
signoff_spef = $(shell python3 scripts/signoff_parasitics.py --report $(signoff_report) \
	--def $(flow_results:$(CURDIR)/%=%)/6_final.def SS FF)
final_spef = $(or $(signoff_spef),$(wildcard $(flow_results)/6_final.spef))
CLOCK_SPEF ?= $(if $(filter 6_final,$(reached_stage)),$(final_spef))

checks: vt-share utilization zone-density clock-report slice-check spare-check hold-buffers

$(CHECKS_DIR)/%.def: FORCE
	@mkdir -p $(@D)
	ODB_FILE=$(flow_results)/$*.odb DEF_FILE=$(abspath $@) $(PNR_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl > $@.log

vt-share: $(reached_def)
	CHECK_DEF=$< $(run_check) scripts/vt_share.tcl | tee $(CHECKS_DIR)/vt_share.log

# The SLVT check on the placed layout with every fifth cell moved to SLVT, which must fail at 5.5% and pass at 35%
vt-share-stops: $(CHECKS_DIR)/3_place.def
	RUN_CHECK='$(run_check)' bash tests/vt_share.sh $< | tee $(CHECKS_DIR)/vt_share_stops.log

utilization: $(CHECKS_DIR)/2_floorplan.def $(CHECKS_DIR)/3_place.def $(reached_def)
	CHECK_FLOORPLAN=$< CHECK_DEFS="$(wordlist 2,3,$^)" $(run_check) scripts/utilization.tcl \
		| tee $(CHECKS_DIR)/utilization.log

# Density of the west zone, the channel and the east zone in the placed layout
zone-density: $(CHECKS_DIR)/3_place.def
	CHECK_DEF=$< $(run_check) scripts/zone_density.tcl | tee $(CHECKS_DIR)/zone_density.log

clock-report: $(reached_def)
	CHECK_DEF=$< CHECK_SDC=$(FUNC_SDC) CHECK_SPEF="$(CLOCK_SPEF)" $(run_check) scripts/clock_report.tcl \
		| tee $(CHECKS_DIR)/clock_report.log

slice-check: $(reached_def)
	CHECK_DEF=$< CHECK_SLOTS=$(flow_results)/3_slices.csv $(run_check) scripts/slice_check.tcl \
		| tee $(CHECKS_DIR)/slice_check.log

# Spare cells on the newest layout
spare-check: $(reached_def)
	CHECK_DEF=$< $(run_check) scripts/spare_check.tcl | tee $(CHECKS_DIR)/spare_check.log

# Hold buffers on the newest layout, by the endpoints that they serve
hold-buffers: $(reached_def)
	CHECK_DEF=$< CHECK_TABLE=$(CHECKS_DIR)/hold_buffers.tsv $(run_check) scripts/hold_buffers.tcl \
		| tee $(CHECKS_DIR)/hold_buffers.log

# Power and cell area by class, unit and threshold flavour, from sign-off's power run
power-breakdown:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/power_breakdown.py $(BUILD)/signoff/full/power/instances.tsv | tee $(CHECKS_DIR)/power_breakdown.log

# Worst setup slack by pipeline stage, on sign-off's parasitics
stage-slack: $(CHECKS_DIR)/6_final.def
	CHECK_DEF=$< CHECK_SDC=$(FUNC_SDC) CHECK_SPEF=$(BUILD)/signoff/full/parasitics/SS.spef $(run_check) scripts/stage_slack.tcl \
		| tee $(CHECKS_DIR)/stage_slack.log

# Floorplan and scan targets on the routed layout
routed-floorplan: $(CHECKS_DIR)/6_final.def
	CHECK_DEF=$< CHECK_SLOTS=$(flow_results)/3_slices.csv $(run_check) scripts/check_floorplan.tcl \
		| tee $(CHECKS_DIR)/check_floorplan.log

# Four-state reset simulation and scan shift simulation
SCAN_NETLIST ?= $(flow_results)/6_final.v
SCAN_OUT ?= $(BUILD)/scan-check/final

reset-check: $(SYNTH_NETLIST)
	@test -f scripts/reset_check.py || { echo "reset-check: scripts/reset_check.py is missing"; exit 1; }
	python3 scripts/reset_check.py --simulator '$(call simulate,reset_check_tb,1ns/1ps,,,,$(DEFINES))' \
		--out $(BUILD)/reset-check/rtl $(SIM_MODELS) $(RTL)
	python3 scripts/reset_check.py --simulator '$(call simulate,reset_check_tb,1ns/1ps,,,)' \
		--out $(BUILD)/reset-check/synth $(SIM_MODELS) $(SYNTH_NETLIST)
	@test -f $(SCAN_NETLIST) || { echo "reset-check: $(SCAN_NETLIST) is missing"; exit 1; }
	python3 scripts/reset_check.py --simulator '$(call simulate,reset_check_tb,1ns/1ps,,,)' \
		--out $(BUILD)/reset-check/final $(SIM_MODELS) $(SCAN_NETLIST)

scan-check:
	@test -f scripts/scan_shift.py || { echo "scan-check: scripts/scan_shift.py is missing"; exit 1; }
	python3 scripts/scan_shift.py --simulator '$(call simulate,scan_shift_tb,1ns/1ps,,,)' \
		--out $(SCAN_OUT) --model $(SIM_MODELS) $(SCAN_NETLIST)

# Every result from the sources, then sign-off, the own checks and the hand-off views
# The own checks run even when sign-off fails, so that one run shows every miss, and the target fails at the end.
signoff_failed := $(BUILD)/signoff/full.failed

# Abstract of the 1474.56 MHz grade against the 1228.8 MHz grade's, so that either fills the same slot
RELEASE_LEF := build/views/$(TOP).lef

lef-compare: $(VIEWS_DIR)/$(TOP).lef
	@mkdir -p $(CHECKS_DIR)
	@test -f $(RELEASE_LEF) || { echo "lef-compare: $(RELEASE_LEF) is missing, build the 1228.8 MHz views first"; exit 1; }
	python3 scripts/lef_compare.py $(RELEASE_LEF) $< | tee $(CHECKS_DIR)/lef_compare.log

# Pin sides and order of the derivative's abstract against the 1228.8 MHz grade's, whose outline it does not share
lef-pin-order: $(VIEWS_DIR)/$(TOP).lef
	@mkdir -p $(CHECKS_DIR)
	@test -f $(RELEASE_LEF) || { echo "lef-pin-order: $(RELEASE_LEF) is missing, build the 1228.8 MHz views first"; exit 1; }
	python3 scripts/lef_pin_order.py $(RELEASE_LEF) $< | tee $(CHECKS_DIR)/lef_pin_order.log

# Both grades are built and signed off with release 2.1 made in metal on each. The rehearsal of a late fix
# (make eco-rehearsal) is not released and stays out, because its sign-off is open on the setup goal and its
# record (signoff/pending), and it would add about 9 minutes (run 36) to the 1228.8 MHz grade.
grade_extras := $(if $(filter rf,$(GRADE)),macro-gates rf-gate-mutant,eco-release)

eco-release:
	$(MAKE) --no-print-directory ECO=return eco eco-views eco-lef-compare

eco-rehearsal:
	$(MAKE) --no-print-directory ECO=saturation eco

# The 1228.8 MHz grade builds beside the 1474.56 MHz grade and then the derivative, each with its own folder and
# threads. The 1474.56 MHz abstract is then compared with the 1228.8 MHz one, and the derivative's pins with it.
signoff:
	@mkdir -p build/1474 build/rf
	@status=0; \
	{ $(MAKE) --no-print-directory GRADE=1474 signoff-grade > build/1474/signoff-grade.log 2>&1; other_status=$$?; \
	  $(MAKE) --no-print-directory GRADE=rf signoff-grade > build/rf/signoff-grade.log 2>&1 || other_status=1; \
	  exit $$other_status; } & other=$$!; \
	$(MAKE) --no-print-directory GRADE=1228 signoff-grade || status=1; \
	wait $$other || status=1; \
	cat build/1474/signoff-grade.log build/rf/signoff-grade.log; \
	$(MAKE) --no-print-directory GRADE=1474 lef-compare || status=1; \
	$(MAKE) --no-print-directory GRADE=rf lef-pin-order || status=1; \
	if [ $$status != 0 ]; then echo "signoff: failed, see above, build/1474/signoff-grade.log and build/rf/signoff-grade.log"; fi; \
	exit $$status

signoff-grade: all
	@mkdir -p $(BUILD)/signoff
	@rm -f $(signoff_failed)
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/full || touch $(signoff_failed)
	$(MAKE) --no-print-directory -k checks register-check stage-slack power-breakdown routed-floorplan reset-check scan-check views $(grade_extras) \
		|| touch $(signoff_failed)
	@if [ -f $(signoff_failed) ]; then echo "signoff: failed, see above"; exit 1; fi
