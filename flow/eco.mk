# Metal-only ECO on the spare cells
# An ECO starts from the routed layout of the grade's release and never changes it: every result goes to the ECO's
# own folder. ECO=return (the default) builds release 2.1 at either grade, and ECO=saturation the rehearsal of a
# late fix at 1228.8 MHz.

ECO ?= return
ifeq ($(ECO),return)
ECO_PATCH := eco/return_to_bypass.patch
ECO_SWITCH := --return-to-bypass
ECO_SIGNOFF_CONFIG := $(if $(filter 1474,$(GRADE)),signoff/dpd-1474-return.toml,signoff/dpd-return.toml)
else ifeq ($(ECO),saturation)
ECO_PATCH := eco/symmetric_saturation.patch
ECO_SWITCH := --symmetric-saturation
ECO_SIGNOFF_CONFIG := signoff/dpd-eco.toml
else
$(error ECO must be return or saturation, not $(ECO))
endif
ECO_DIR := $(BUILD)/eco-$(ECO)
ECO_SIGNOFF_DIR := $(BUILD)/signoff/eco-$(ECO)
ECO_THREADS := 8
eco := eco-$(ECO)

# Released routed DEF of each grade
# The ECO patches only the layout that was released, so the rebuilt base must match it byte for byte.
RELEASE_DEF_SHA256_1228 := c620f832833a44aff7e9e9c17bc1e3d0c0b09992e1bf221ae6b6d5ab50fe9ada
RELEASE_DEF_SHA256_1474 := 404a518fb91c4e79c1522ec805b49dbe0d7a397250e7c3d58e628469f0b04763
ECO_BASE_DEF ?= $(flow_results)/6_final.def

# Spares within reach of the pins that they serve, and the distance from a flop to the patch gates that read its
# output beyond which a spare buffer takes the wire, in um of Manhattan distance
ECO_REACH_UM := 30
ECO_ISOLATE_UM := 8

# Weight of a flop that a patch gate reads, against the other pins that place the gate, and the reach of a gate
# from the mean place of those pins. A gate on a flop's output sits near the flop, so the gates of one change
# draw on the clusters round its registers, and the reach of a gate is a cluster pitch longer than a flop's.
ECO_FLOP_WEIGHT := 4
ECO_GATE_REACH_UM := 45

# Setup slack below which a net that the patch reads from afar takes a spare buffer beside its driver
ECO_TIGHT_PS := 80

eco_rtl := $(RTL:rtl/%=$(ECO_DIR)/rtl/%)
eco_cases := $(foreach test,$(BENCH_TESTS),$(ECO_DIR)/cases/$(test).stim $(ECO_DIR)/cases/$(test).exp)
eco_synth := $(ECO_DIR)/synth/$(TOP).v
eco_work := $(abspath $(ECO_DIR)/flow)
eco_results := $(eco_work)/results
eco_libraries := $(wildcard $(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_[LRS]*VT_SS_*.lib*)) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib
eco_cluster := $(shell sed -n 's/^export DPD_SPARE_CLUSTER = //p' flow/config.mk)
eco_spare_masters := $(foreach item,$(eco_cluster),\
	$(if $(filter SDFH%,$(item)),,$(firstword $(subst :, ,$(item)))_ASAP7_75t_L))
eco_spare_flop := $(foreach item,$(eco_cluster),\
	$(if $(filter SDFH%,$(item)),$(firstword $(subst :, ,$(item)))_ASAP7_75t_L))

.PHONY: eco eco-base eco-rtl eco-cases eco-sim eco-synth eco-logic eco-layout eco-equiv eco-signoff eco-checks \
	eco-stage-slack eco-reset-check eco-register-check eco-views eco-lef-compare eco-stops eco-pin-slack eco-picture

eco: eco-sim eco-equiv eco-checks eco-register-check eco-reset-check
	$(MAKE) --no-print-directory eco-signoff
	$(MAKE) --no-print-directory eco-stage-slack eco-pin-slack

# Settings that the patch and its routing take, rewritten only when they change
$(ECO_DIR)/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "reach $(ECO_REACH_UM) um, buffer beyond $(ECO_ISOLATE_UM) um, spares $(eco_spare_masters) $(eco_spare_flop), threads $(ECO_THREADS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/layout-settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "flop weight $(ECO_FLOP_WEIGHT), gate reach $(ECO_GATE_REACH_UM) um, tight below $(ECO_TIGHT_PS) ps" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Check the base against the release
eco-base: $(ECO_DIR)/base.sha256

$(ECO_DIR)/base.sha256: $(STAMPS)/layout.done FORCE
	@mkdir -p $(@D)
	@sum=$$(sha256sum $(ECO_BASE_DEF) | cut -d ' ' -f 1); \
	want=$(RELEASE_DEF_SHA256_$(GRADE)); \
	if [ "$$sum" != "$$want" ]; then \
	    echo "eco-base: $(ECO_BASE_DEF) has SHA-256 $${sum:0:8}, not $${want:0:8} of the released layout; no patch is made"; \
	    rm -f $@; exit 1; \
	fi; \
	echo "eco-base: $(ECO_BASE_DEF) is the released layout ($${sum:0:8})"; \
	if ! cmp -s <(echo $$sum) $@ 2> /dev/null; then echo $$sum > $@; fi

# Patched copy of the RTL
inputs_$(eco)-rtl := $(RTL) $(ECO_PATCH)

eco-rtl: $(eco_rtl)

$(eco_rtl) &: $(STAMPS)/$(eco)-rtl.sum
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_DIR)/
	patch -p1 -d $(ECO_DIR) -i $(CURDIR)/$(ECO_PATCH)

# Cases from the model with the change's switch
inputs_$(eco)-cases := model/gen_cases.py model/dpd_model.py rtl/dpd.sv

eco-cases: $(eco_cases)

$(eco_cases) &: $(STAMPS)/$(eco)-cases.sum
	python3 model/gen_cases.py --lanes $(LANES) --grade $(CASE_GRADE) $(ECO_SWITCH) --out $(ECO_DIR)/cases

# Bench runs of the patched RTL
$(foreach test,$(BENCH_TESTS),$(eval inputs_$(eco)-sim-$(test) := \
	$(eco_rtl) $(BENCH_FILES) $(SIM_MODELS) $(ECO_DIR)/cases/$(test).stim $(ECO_DIR)/cases/$(test).exp tools/tools.mk))

eco-sim: $(BENCH_TESTS:%=$(ECO_DIR)/sim/%.log)

$(ECO_DIR)/sim/%.log: $(STAMPS)/$(eco)-sim-%.sum
	@mkdir -p $(@D)
	@echo "eco-sim: $*"
	$(call simulate,$(BENCH_TOP),$(BENCH_TIMESCALE),$(CELL_MODELS),$(SIM_MODELS) $(eco_rtl) $(BENCH_FILES),+test=$* +period_ns=$(PERIOD_NS) +cases=$(ECO_DIR)/cases,$(DEFINES)) > $@.run 2>&1 || true
	@if [ "$$(grep -E '^BENCH (PASS|FAIL)' $@.run | tail -n 1)" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $@.run; then \
	    mv $@.run $@; echo "eco-sim: $* passed"; \
	else \
	    echo "eco-sim: $* failed, see $@.run"; exit 1; \
	fi

# Synthesis of the patched RTL, which sign-off compares the patched layout with
inputs_$(eco)-synth := $(eco_rtl) $(FUNC_SDC) $(DESIGN_FILE) tools/synth.tcl tools/tools.mk

eco-synth: $(eco_synth)

$(eco_synth): $(STAMPS)/$(eco)-synth.sum
	@mkdir -p $(@D)
	$(call synthesize,$(@D),$(FUNC_SDC),$(eco_rtl),$(DEFINES)) > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
	@tail -n 3 $(@D)/synth.log

# Setup slack and arrival of every net of the released layout, on the flow's parasitics at SS, for the choice of
# the nets that the patch reads
eco_timing := $(CHECKS_DIR)/net_timing.tsv
inputs_net-timing := $(flow_results)/6_final.def $(flow_results)/6_final.spef scripts/net_timing.tcl scripts/kit.tcl $(FUNC_SDC)

$(eco_timing): $(STAMPS)/net-timing.sum
	@mkdir -p $(@D)
	CHECK_DEF=$(flow_results)/6_final.def CHECK_SPEF=$(flow_results)/6_final.spef CHECK_SDC=$(FUNC_SDC) \
		CHECK_TABLE=$@ $(run_check) scripts/net_timing.tcl | tail -n 1

# Changed logic, mapped onto the spare masters and the spare flops
inputs_$(eco)-logic := $(eco_synth) $(ECO_DIR)/base.sha256 scripts/eco_logic.py scripts/liberty_function.py \
	scripts/eco_patch_tcl.py flow/config.mk $(ECO_DIR)/settings.txt $(eco_timing)

eco-logic: $(ECO_DIR)/patch.tcl

$(ECO_DIR)/patch.tcl: $(STAMPS)/$(eco)-logic.sum
	python3 scripts/eco_logic.py --old $(flow_results)/6_final.v --new $(eco_synth) --def $(flow_results)/6_final.def \
		--liberty $(eco_libraries) --hold scan_en=0 --spare-masters $(eco_spare_masters) \
		--spare-flop $(eco_spare_flop) --reach $(ECO_REACH_UM) --timing $(eco_timing) --out $(ECO_DIR)/patch.json \
		| tee $(ECO_DIR)/eco_logic.log
	python3 scripts/eco_patch_tcl.py $(ECO_DIR)/patch.json > $@

# Spares rewired and the touched nets routed again on the release's routed database
inputs_$(eco)-layout := $(ECO_DIR)/patch.tcl flow/scripts/eco_route.tcl $(ECO_DIR)/settings.txt $(ECO_DIR)/layout-settings.txt \
	$(ECO_DIR)/base.sha256 $(eco_timing)

eco-layout: $(STAMPS)/$(eco)-layout.done

$(STAMPS)/$(eco)-layout.done: $(STAMPS)/$(eco)-layout.sum
	rm -rf $(eco_work)
	mkdir -p $(eco_results) $(eco_work)/logs $(eco_work)/reports
	cp $(flow_results)/5_route.sdc $(eco_results)/5_route.sdc
	cp $(flow_results)/6_final.sdc $(eco_results)/6_1_fill.sdc
	cp $(flow_results)/3_slices.csv $(eco_results)/3_slices.csv
	ECO_DB_IN=$(flow_results)/6_final.odb ECO_PATCH=$(abspath $(ECO_DIR)/patch.tcl) \
	ECO_DB_OUT=$(eco_results)/6_1_fill.odb ECO_REPORTS=$(eco_work)/reports ECO_REACH_UM=$(ECO_GATE_REACH_UM) \
	ECO_ISOLATE_UM=$(ECO_ISOLATE_UM) ECO_TIGHT_PS=$(ECO_TIGHT_PS) ECO_TIMING=$(abspath $(eco_timing)) ECO_FLOP_WEIGHT=$(ECO_FLOP_WEIGHT) \
	MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
		$(PNR_EXE) -threads $(ECO_THREADS) -exit flow/scripts/eco_route.tcl 2>&1 | tee $(eco_work)/logs/6_0_eco.log
	$(call orfs_in,$(eco_work)) do-6_final.sdc do-6_report do-gds
	touch $@

# Equivalence of the patched layout's netlist with the patched RTL
# The proof goes by the netlist's content, since the stamp of the layout is an empty file.
$(eco_results)/6_final.v: $(STAMPS)/$(eco)-layout.done ;

inputs_$(eco)-equiv := $(eco_results)/6_final.v $(eco_synth) tools/equivalence_job.py tools/tools.mk

eco-equiv: $(ECO_DIR)/equiv/passed

$(ECO_DIR)/equiv/passed: $(STAMPS)/$(eco)-equiv.sum
	$(call equiv_prepare,$(ECO_DIR)/equiv,$(TOP),$(CLOCK),$(eco_results)/6_final.v,$(ECO_DIR)/synth,scan_en=0,scan_out,$(eco_rtl),$(DEFINES))
	$(call equiv_run,$(ECO_DIR)/equiv) 2>&1 | tail -n 3
	touch $@

# Own checks on the patched layout
eco_checks := $(ECO_DIR)/checks
eco_def := $(eco_checks)/6_final.def
eco_spef := $(ECO_SIGNOFF_DIR)/parasitics/SS.spef

eco-checks: $(STAMPS)/$(eco)-layout.done
	@mkdir -p $(eco_checks)
	ODB_FILE=$(eco_results)/6_final.odb DEF_FILE=$(abspath $(eco_def)) $(PNR_EXE) -exit \
		$(FLOW_HOME)/scripts/write_def.tcl > $(eco_def).log
	@status=0; \
	CHECK_DEF=$(eco_def) CHECK_SPARES_USED=1 $(run_check) scripts/spare_check.tcl | tee $(eco_checks)/spare_check.log || status=1; \
	CHECK_DEF=$(eco_def) CHECK_SLOTS=$(eco_results)/3_slices.csv $(run_check) scripts/check_floorplan.tcl \
		| tee $(eco_checks)/check_floorplan.log || status=1; \
	CHECK_DEF=$(eco_def) CHECK_SLOTS=$(eco_results)/3_slices.csv $(run_check) scripts/slice_check.tcl \
		| tee $(eco_checks)/slice_check.log || status=1; \
	CHECK_DEF=$(eco_def) $(run_check) scripts/vt_share.tcl | tee $(eco_checks)/vt_share.log || status=1; \
	CHECK_DEF=$(eco_def) CHECK_TABLE=$(eco_checks)/hold_buffers.tsv $(run_check) scripts/hold_buffers.tcl \
		| tee $(eco_checks)/hold_buffers.log || status=1; \
	python3 scripts/eco_spares.py $(eco_results)/6_final.def $(eco_work)/reports/eco_spares.csv \
		--out $(eco_checks)/eco_spares.tsv | tee $(eco_checks)/eco_spares.log || status=1; \
	exit $$status
	$(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(eco_results)/6_final.v SCAN_OUT=$(ECO_DIR)/scan-check

# Registers of the patched netlist, none of them constant, unobserved or equal to another
eco-register-check: $(eco_synth)
	python3 scripts/register_check.py $(eco_synth) --liberty-list $(ECO_DIR)/synth/liberty.txt \
		--report $(ECO_DIR)/synth/registers.txt

# Four-state reset simulation of the patched RTL, its netlist and the patched layout's netlist
# A register that the ECO adds must be known by the end of the reset as well.
eco_watch = $(addprefix --watch ,$(call eco_pins,$(1)))

eco-reset-check: $(eco_synth) $(STAMPS)/$(eco)-layout.done
	python3 scripts/reset_check.py --simulator '$(call simulate,reset_check_tb,1ns/1ps,,,,$(DEFINES))' \
		--out $(ECO_DIR)/reset-check/rtl $(call eco_watch,new-registers) $(SIM_MODELS) $(eco_rtl)
	python3 scripts/reset_check.py --simulator '$(call simulate,reset_check_tb,1ns/1ps,,,)' \
		--out $(ECO_DIR)/reset-check/synth $(call eco_watch,new-registers) $(SIM_MODELS) $(eco_synth)
	python3 scripts/reset_check.py --simulator '$(call simulate,reset_check_tb,1ns/1ps,,,)' \
		--out $(ECO_DIR)/reset-check/final $(call eco_watch,new-nets) $(SIM_MODELS) $(eco_results)/6_final.v

# Slack by stage on the parasitics of the ECO's sign-off, to set beside the release's
eco-stage-slack: $(STAMPS)/$(eco)-layout.done
	@mkdir -p $(eco_checks)
	CHECK_DEF=$(eco_results)/6_final.def CHECK_SDC=$(FUNC_SDC) CHECK_SPEF=$(eco_spef) \
		$(run_check) scripts/stage_slack.tcl | tee $(eco_checks)/stage_slack.log

# Sign-off of the patched layout, with the base layers frozen
eco-signoff: $(STAMPS)/$(eco)-layout.done $(eco_cases) $(eco_synth)
	python3 scripts/eco_design.py $(DESIGN_FILE) --rtl $(ECO_DIR)/rtl --cases $(ECO_DIR)/cases > $(ECO_DIR)/design.json
	signoff run $(ECO_SIGNOFF_CONFIG) $(ECO_SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_DIR)

# Abstract of the patched layout against the base's, which it must keep byte for byte
eco-lef-compare:
	@test -f $(BUILD)/views/$(TOP).lef || { echo "eco-lef-compare: $(BUILD)/views/$(TOP).lef is missing, build the base's views first"; exit 1; }
	python3 scripts/lef_compare.py $(BUILD)/views/$(TOP).lef $(ECO_DIR)/views/$(TOP).lef | tee $(eco_checks)/lef_compare.log

# Hand-off views of the patched layout, from the parasitics of its sign-off
eco-views:
	$(MAKE) --no-print-directory views VIEWS_RESULTS=$(eco_results) VIEWS_SIGNOFF=$(ECO_SIGNOFF_DIR) \
		VIEWS_SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) VIEWS_DIR=$(ECO_DIR)/views

# Picture of the patched layout with the nets routed again and the spares used, by the layout viewer in batch mode
# It goes to the ECO's folder; doc/ holds a copy for each grade's release 2.1. The LEFs are those of read_kit_lefs
# in scripts/kit.tcl. The layout picture of the flow cannot mark nets or cells: its renderer selects only in the GUI.
eco_picture_lefs := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_128x64.lef)

eco-picture: $(STAMPS)/$(eco)-layout.done
	mkdir -p $(eco_work)/pictures
	ECO_PICTURE_DEF=$(eco_results)/6_final.def ECO_PICTURE_LEFS="$(eco_picture_lefs)" \
	ECO_PICTURE_NETS=$(eco_work)/reports/eco_nets.txt ECO_PICTURE_SPARES=$(eco_work)/reports/eco_spares.csv \
	ECO_PICTURE_OUT=$(eco_work)/pictures/layout.png KLAYOUT_HOME=$(abspath $(ECO_DIR))/klayout \
		klayout -b -r scripts/eco_picture.py

# Stops of the ECO scripts, each on a bad input
# Each case must end with a non-zero exit and its own message; a case that runs through fails the target.
eco_stops := $(ECO_DIR)/stops
eco_logic_run = python3 scripts/eco_logic.py --old $(flow_results)/6_final.v --def $(flow_results)/6_final.def \
	--liberty $(eco_libraries) --hold scan_en=0 --spare-masters $(eco_spare_masters) --spare-flop $(eco_spare_flop)
expect_stop = if $(2) > $(eco_stops)/$(1).log 2>&1; then echo "FAIL eco-stops: $(1) ran through"; status=1; \
	elif grep -q -e '$(3)' $(eco_stops)/$(1).log; then echo "PASS eco-stops: $(1) stopped: $$(grep -m 1 -e '$(3)' $(eco_stops)/$(1).log)"; \
	else echo "FAIL eco-stops: $(1) stopped without the expected message, see $(eco_stops)/$(1).log"; status=1; fi

eco-stops: $(eco_synth) $(ECO_DIR)/base.sha256
	@mkdir -p $(eco_stops)
	cp $(flow_results)/6_final.def $(eco_stops)/changed.def
	echo "# one line more than the released layout" >> $(eco_stops)/changed.def
	python3 scripts/eco_bad_inputs.py $(eco_synth) --out $(eco_stops)
	@status=0; \
	$(call expect_stop,base,$(MAKE) --no-print-directory eco-base ECO_BASE_DEF=$(eco_stops)/changed.def,not .* of the released layout); \
	$(call expect_stop,gated_clock,$(eco_logic_run) --new $(eco_stops)/gated_clock.v --out $(eco_stops)/gated_clock.json,would move onto or off a gated clock); \
	$(call expect_stop,macro_input,$(eco_logic_run) --new $(eco_stops)/macro_input.v --out $(eco_stops)/macro_input.json,reaches macro:); \
	$(call expect_stop,port,$(eco_logic_run) --new $(eco_stops)/port.v --out $(eco_stops)/port.json,reaches port:); \
	$(call expect_stop,flop_reach,$(eco_logic_run) --new $(eco_synth) --reach 1 --out $(eco_stops)/flop_reach.json,no free spare flop .* lies within 1 um); \
	$(call expect_stop,gate_reach,ECO_DB_IN=$(flow_results)/6_final.odb ECO_PATCH=$(abspath $(ECO_DIR)/patch.tcl) \
		ECO_DB_OUT=$(abspath $(eco_stops))/gate_reach.odb ECO_REPORTS=$(abspath $(eco_stops)) ECO_REACH_UM=1 ECO_ISOLATE_UM=8 ECO_TIGHT_PS=80 ECO_FLOP_WEIGHT=4 \
		MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
		$(PNR_EXE) -threads $(ECO_THREADS) -exit flow/scripts/eco_route.tcl,no free spare .* lies within 1 um); \
	exit $$status

# Slack at the changed pins on the parasitics of the ECO's sign-off
# The changed register inputs and clock-gate enables at SS and FF in functional mode, and the two new scan links at
# FF in shift mode.
eco_pins = $(shell python3 scripts/eco_pins.py $(ECO_DIR)/patch.json $(1))
eco_pin_slack = CHECK_DEF=$(eco_results)/6_final.def CHECK_SDC=$(1) CHECK_SPEF=$(ECO_SIGNOFF_DIR)/parasitics/$(2).spef \
	CHECK_CORNER=$(2) CHECK_PINS='$(call eco_pins,$(3))' $(run_check) scripts/pin_slack.tcl

eco-pin-slack: $(STAMPS)/$(eco)-layout.done
	@mkdir -p $(eco_checks)
	@status=0; \
	$(call eco_pin_slack,$(FUNC_SDC),SS,registers gates) | tee $(eco_checks)/pin_slack_func_ss.log || status=1; \
	$(call eco_pin_slack,$(FUNC_SDC),FF,registers gates) | tee $(eco_checks)/pin_slack_func_ff.log || status=1; \
	$(call eco_pin_slack,flow/constraints/dpd_shift.sdc,FF,scan) | tee $(eco_checks)/pin_slack_shift_ff.log || status=1; \
	exit $$status
