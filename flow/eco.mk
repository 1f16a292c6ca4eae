# Metal-only ECO on the spare cells
# The ECO starts from the routed layout of the release and never changes it: every result goes to build/eco, and
# make signoff does not run this stage.

ECO_PATCH ?= eco/symmetric_saturation.patch
ECO_DIR := $(BUILD)/eco
ECO_THREADS := 8

eco_rtl := $(RTL:rtl/%=$(ECO_DIR)/rtl/%)
eco_cases := $(foreach test,$(BENCH_TESTS),$(ECO_DIR)/cases/$(test).stim $(ECO_DIR)/cases/$(test).exp)
eco_synth := $(ECO_DIR)/synth/$(TOP).v
eco_work := $(abspath $(ECO_DIR)/flow)
eco_results := $(eco_work)/results
eco_libraries := $(wildcard $(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_[LRS]*VT_SS_*.lib*)) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib
eco_spare_masters := $(foreach item,$(shell sed -n 's/^export DPD_SPARE_CLUSTER = //p' flow/config.mk),\
	$(if $(filter SDFH%,$(item)),,$(firstword $(subst :, ,$(item)))_ASAP7_75t_L))

.PHONY: eco eco-rtl eco-cases eco-sim eco-synth eco-logic eco-layout eco-equiv eco-signoff eco-checks eco-stage-slack

eco: eco-sim eco-equiv eco-checks
	$(MAKE) --no-print-directory eco-signoff
	$(MAKE) --no-print-directory eco-stage-slack

# Patched copy of the RTL
inputs_eco-rtl := $(RTL) $(ECO_PATCH)

eco-rtl: $(eco_rtl)

$(eco_rtl) &: $(STAMPS)/eco-rtl.sum
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_DIR)/
	patch -p1 -d $(ECO_DIR) -i $(CURDIR)/$(ECO_PATCH)

# Cases from the model with the rehearsal's switch
inputs_eco-cases := model/gen_cases.py model/dpd_model.py rtl/dpd.sv

eco-cases: $(eco_cases)

$(eco_cases) &: $(STAMPS)/eco-cases.sum
	python3 model/gen_cases.py --lanes $(LANES) --symmetric-saturation --out $(ECO_DIR)/cases

# Bench runs of the patched RTL
$(foreach test,$(BENCH_TESTS),$(eval inputs_eco-sim-$(test) := \
	$(eco_rtl) $(BENCH_FILES) $(SIM_MODELS) $(ECO_DIR)/cases/$(test).stim $(ECO_DIR)/cases/$(test).exp tools/tools.mk))

eco-sim: $(BENCH_TESTS:%=$(ECO_DIR)/sim/%.log)

$(ECO_DIR)/sim/%.log: $(STAMPS)/eco-sim-%.sum
	@mkdir -p $(@D)
	@echo "eco-sim: $*"
	$(call simulate,$(BENCH_TOP),$(BENCH_TIMESCALE),$(CELL_MODELS),$(SIM_MODELS) $(eco_rtl) $(BENCH_FILES),+test=$* +period_ns=$(PERIOD_NS) +cases=$(ECO_DIR)/cases) > $@.run 2>&1 || true
	@if [ "$$(grep -E '^BENCH (PASS|FAIL)' $@.run | tail -n 1)" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $@.run; then \
	    mv $@.run $@; echo "eco-sim: $* passed"; \
	else \
	    echo "eco-sim: $* failed, see $@.run"; exit 1; \
	fi

# Synthesis of the patched RTL, which sign-off compares the patched layout with
inputs_eco-synth := $(eco_rtl) $(FUNC_SDC) tools/synth.tcl tools/tools.mk

eco-synth: $(eco_synth)

$(eco_synth): $(STAMPS)/eco-synth.sum
	@mkdir -p $(@D)
	$(call synthesize,$(@D),$(FUNC_SDC),$(eco_rtl)) > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
	@tail -n 3 $(@D)/synth.log

# Changed logic, mapped onto the spare masters
inputs_eco-logic := $(eco_synth) scripts/eco_logic.py scripts/liberty_function.py scripts/eco_patch_tcl.py flow/config.mk $(STAMPS)/layout.done

eco-logic: $(ECO_DIR)/patch.tcl

$(ECO_DIR)/patch.tcl: $(STAMPS)/eco-logic.sum
	python3 scripts/eco_logic.py --old $(flow_results)/6_final.v --new $(eco_synth) --def $(flow_results)/6_final.def \
		--liberty $(eco_libraries) --hold scan_en=0 --spare-masters $(eco_spare_masters) --out $(ECO_DIR)/patch.json \
		| tee $(ECO_DIR)/eco_logic.log
	python3 scripts/eco_patch_tcl.py $(ECO_DIR)/patch.json > $@

# Spares rewired and the touched nets routed again on the release's routed database
inputs_eco-layout := $(ECO_DIR)/patch.tcl flow/scripts/eco_route.tcl flow/eco.mk $(STAMPS)/layout.done

eco-layout: $(STAMPS)/eco-layout.done

$(STAMPS)/eco-layout.done: $(STAMPS)/eco-layout.sum
	rm -rf $(eco_work)
	mkdir -p $(eco_results) $(eco_work)/logs $(eco_work)/reports
	cp $(flow_results)/5_route.sdc $(eco_results)/5_route.sdc
	cp $(flow_results)/6_final.sdc $(eco_results)/6_1_fill.sdc
	ECO_DB_IN=$(flow_results)/6_final.odb ECO_PATCH=$(abspath $(ECO_DIR)/patch.tcl) \
	ECO_DB_OUT=$(eco_results)/6_1_fill.odb ECO_REPORTS=$(eco_work)/reports \
	MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
		$(PNR_EXE) -threads $(ECO_THREADS) -exit flow/scripts/eco_route.tcl 2>&1 | tee $(eco_work)/logs/6_0_eco.log
	$(call orfs_in,$(eco_work)) do-6_final.sdc do-6_report do-gds
	touch $@

# Equivalence of the patched layout's netlist with the patched RTL
inputs_eco-equiv := $(STAMPS)/eco-layout.done $(eco_synth) tools/equivalence_job.py tools/tools.mk

eco-equiv: $(ECO_DIR)/equiv/passed

$(ECO_DIR)/equiv/passed: $(STAMPS)/eco-equiv.sum
	$(call equiv_prepare,$(ECO_DIR)/equiv,$(TOP),$(CLOCK),$(eco_results)/6_final.v,$(ECO_DIR)/synth,scan_en=0,scan_out,$(eco_rtl))
	$(call equiv_run,$(ECO_DIR)/equiv) 2>&1 | tail -n 3
	touch $@

# Own checks on the patched layout
eco_def := $(ECO_DIR)/checks/6_final.def

eco-checks: $(STAMPS)/eco-layout.done
	@mkdir -p $(ECO_DIR)/checks
	ODB_FILE=$(eco_results)/6_final.odb DEF_FILE=$(abspath $(eco_def)) $(PNR_EXE) -exit \
		$(FLOW_HOME)/scripts/write_def.tcl > $(eco_def).log
	CHECK_DEF=$(eco_def) CHECK_SPARES_USED=1 $(run_check) scripts/spare_check.tcl | tee $(ECO_DIR)/checks/spare_check.log
	CHECK_DEF=$(eco_def) CHECK_SLOTS=$(flow_results)/3_slices.csv $(run_check) scripts/check_floorplan.tcl \
		| tee $(ECO_DIR)/checks/check_floorplan.log
	$(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(eco_results)/6_final.v SCAN_OUT=$(ECO_DIR)/scan-check

# Slack by stage on the parasitics of the rehearsal's sign-off, to set beside the release's
eco-stage-slack: $(STAMPS)/eco-layout.done
	@mkdir -p $(ECO_DIR)/checks
	CHECK_DEF=$(eco_results)/6_final.def CHECK_SDC=$(FUNC_SDC) CHECK_SPEF=$(BUILD)/signoff/eco/parasitics/SS.spef \
		$(run_check) scripts/stage_slack.tcl | tee $(ECO_DIR)/checks/stage_slack.log

# Sign-off of the rehearsal, with the base layers frozen
eco-signoff: $(STAMPS)/eco-layout.done $(eco_cases) $(eco_synth)
	python3 scripts/eco_design.py design.json --rtl $(ECO_DIR)/rtl --cases $(ECO_DIR)/cases > $(ECO_DIR)/design.json
	signoff run signoff/dpd-eco.toml --out $(BUILD)/signoff/eco
