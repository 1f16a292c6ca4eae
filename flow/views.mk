# Chip-integration views

# Inputs and outputs
# By default the views come from the flow's routed layout. VIEWS_RESULTS and VIEWS_SIGNOFF can point at another
# layout and the sign-off run that read it, with VIEWS_DIR pointing away from build/views. VIEWS_SIGNOFF_CONFIG is
# the configuration that extracts the parasitics where no sign-off run matches, and must name the same layout.
VIEWS_DIR ?= $(BUILD)/views
VIEWS_RESULTS ?= $(flow_results)
VIEWS_SIGNOFF ?=
VIEWS_SIGNOFF_CONFIG ?= $(SIGNOFF_CONFIG)
VIEWS_THREADS := 4

views_work := $(VIEWS_DIR)/work
views_modes := func shift
views_corners := ss ff
kit_corner_ss := SS
kit_corner_ff := FF
mode_sdc_func := flow/constraints/dpd_func.sdc
mode_sdc_shift := flow/constraints/dpd_shift.sdc
views_openroad := $(OPENROAD) -no_init -no_splash -threads $(VIEWS_THREADS) -exit

# Keep the top's cells 2 um off the block, as the block keeps its own cells off its SRAMs
VIEWS_HALO := 2

# Agreement asked of the hand-off constraints with sign-off's, and of the models with flat timing, in ps
# The arrival and spread are written to 0.001 ps. The models fold each output stage and its net into a table, which
# moves the output arcs by less than a picosecond.
SDC_TOLERANCE_PS := 0.05
LIBERTY_TOLERANCE_PS := 1.0

# The layout stamp stands for the flow's own results, which its date-driven rules would otherwise rebuild. Results
# from elsewhere are taken as they stand.
views_layout := $(if $(filter $(flow_results),$(abspath $(VIEWS_RESULTS))),$(STAMPS)/layout.done,\
	$(addprefix $(VIEWS_RESULTS)/6_final.,odb def v gds))
views_matched := $(views_work)/parasitics.txt
views_spef = $$(cut -d ' ' -f 1 $(views_matched))/$(kit_corner_$(1)).spef
# Extract beside the views of another layout, so that the release's extraction in build/signoff/views is kept
views_extract := $(if $(filter $(BUILD)/views,$(VIEWS_DIR)),$(BUILD)/signoff/views,$(views_work)/signoff)
views_find = python3 scripts/signoff_parasitics.py --require --report $(1)/report.json --def $(VIEWS_RESULTS)/6_final.def \
	--gds $(VIEWS_RESULTS)/6_final.gds $(foreach corner,$(views_corners),$(kit_corner_$(corner))) > /dev/null

inputs_views := flow/views.mk flow/scripts/abstract.tcl flow/scripts/timing_model.tcl flow/scripts/handoff_sdc.tcl \
	flow/scripts/placement_script.tcl scripts/kit.tcl $(mode_sdc_func) $(mode_sdc_shift) $(DESIGN_FILE)
inputs_views-checks := scripts/port_timing.tcl scripts/compare_timing.py scripts/lef_check.tcl scripts/placement_check.tcl \
	flow/config.mk

views_files := $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef .v .def _place.tcl \
	$(foreach corner,$(views_corners),_$(corner).lib _$(corner).spef $(foreach mode,$(views_modes),_$(mode)_$(corner).sdc)))
views_checks := $(views_work)/lef_check.passed $(views_work)/placement_check.passed \
	$(foreach corner,$(views_corners),$(views_work)/liberty_check_$(corner).passed \
	$(foreach mode,$(views_modes),$(views_work)/sdc_check_$(mode)_$(corner).passed))

# Keep the tables and the models' constraints, which show how each check came out
views_kept := $(foreach corner,$(views_corners),$(views_work)/$(TOP)_model_$(corner).sdc \
	$(views_work)/arcs_flat_$(corner).tsv $(views_work)/arcs_model_$(corner).tsv \
	$(foreach mode,$(views_modes),$(views_work)/slack_signoff_$(mode)_$(corner).tsv $(views_work)/slack_handoff_$(mode)_$(corner).tsv))

.SECONDARY: $(views_kept)

.PHONY: views views-checks

views: $(views_files) views-checks
	@echo "views: $(words $(views_files)) views in $(VIEWS_DIR), $(words $(views_checks)) checks passed"

views-checks: $(views_checks)

# Find sign-off's parasitics of the layout
# Sign-off's report holds the checksum of every file that it read, under its path from the project's root, so the
# parasitics of the whole sign-off serve only where the layout's DEF is listed under its own path with its present
# checksum. The GDS must match too wherever the report lists one, because an ECO sign-off also lists the release's
# DEF, as the start that it freezes, and its parasitics are not that layout's. Otherwise sign-off extracts them
# alone, with the same rules and the same result, into a folder of its own. The file names the folder and the
# layout's checksum, and changes only when either does.
$(views_matched): $(views_layout) FORCE
	@mkdir -p $(@D)
	@if [ -n "$(VIEWS_SIGNOFF)" ]; then \
	    folder=$(VIEWS_SIGNOFF); $(call views_find,$(VIEWS_SIGNOFF)); \
	elif $(call views_find,$(BUILD)/signoff/full); then \
	    folder=$(BUILD)/signoff/full; \
	else \
	    echo "views: no sign-off of this layout, extracting its parasitics"; \
	    signoff run $(VIEWS_SIGNOFF_CONFIG) --only parasitics --out $(views_extract) | tail -n 2; \
	    folder=$(views_extract); $(call views_find,$(views_extract)); \
	fi; \
	echo "views: parasitics from $$folder/parasitics"; \
	echo "$$folder/parasitics $$(sha256sum < $(VIEWS_RESULTS)/6_final.def | cut -d ' ' -f 1)" > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Copy the layout's files
$(addprefix $(VIEWS_DIR)/$(TOP).,v gds def): $(VIEWS_DIR)/$(TOP).%: $(views_layout)
	@mkdir -p $(@D)
	cp $(VIEWS_RESULTS)/6_final.$* $@

# Copy each corner's parasitics
$(VIEWS_DIR)/$(TOP)_%.spef: $(views_matched)
	@mkdir -p $(@D)
	cp $(call views_spef,$*) $@

# Write the abstract
$(VIEWS_DIR)/$(TOP).lef: $(views_layout) $(STAMPS)/views.sum
	@mkdir -p $(views_work)
	ODB_FILE=$(VIEWS_RESULTS)/6_final.odb LEF_FILE=$(abspath $@) $(PNR_EXE) -exit flow/scripts/abstract.tcl \
		| tee $(views_work)/abstract.log

# Write the placement script
$(VIEWS_DIR)/$(TOP)_place.tcl: $(views_layout) $(STAMPS)/views.sum
	@mkdir -p $(views_work)
	ODB_FILE=$(VIEWS_RESULTS)/6_final.odb SCRIPT_FILE=$(abspath $@) HALO=$(VIEWS_HALO) \
		$(PNR_EXE) -exit flow/scripts/placement_script.tcl | tee $(views_work)/placement_script.log

# Write both modes' constraints of a corner with its clock arrival as numbers
# The arrival is measured as sign-off measures it, by the open timer on the routed netlist, since the router's
# timer picks another register as the mean.
$(VIEWS_DIR)/$(TOP)_func_%.sdc $(VIEWS_DIR)/$(TOP)_shift_%.sdc: $(views_matched) $(STAMPS)/views.sum
	@mkdir -p $(views_work)
	CORNER=$(kit_corner_$*) DESIGN=$(TOP) NETLIST_FILE=$(VIEWS_RESULTS)/6_final.v SPEF_FILE=$(call views_spef,$*) \
		OUT_DIR=$(VIEWS_DIR) MODE_SDCS="$(foreach mode,$(views_modes),$(mode) $(mode_sdc_$(mode)))" \
		$(views_openroad) flow/scripts/handoff_sdc.tcl | tee $(views_work)/handoff_sdc_$*.log

# Drop the driving cells for the models
$(views_work)/$(TOP)_model_%.sdc: $(VIEWS_DIR)/$(TOP)_func_%.sdc
	@mkdir -p $(@D)
	{ echo "# Generated by flow/views.mk from $(<F), without its set_driving_cell lines"; \
	    grep -v '^ *set_driving_cell' $<; } > $@

# Write each corner's model in a session of its own
$(VIEWS_DIR)/$(TOP)_%.lib: $(views_matched) $(views_work)/$(TOP)_model_%.sdc $(STAMPS)/views.sum
	CORNER=$(kit_corner_$*) THREADS=$(VIEWS_THREADS) ODB_FILE=$(VIEWS_RESULTS)/6_final.odb \
		SPEF_FILE=$(call views_spef,$*) SDC_FILE=$(abspath $(views_work)/$(TOP)_model_$*.sdc) LIBERTY_FILE=$(abspath $@) \
		$(PNR_EXE) -exit flow/scripts/timing_model.tcl | tee $(views_work)/timing_model_$*.log

# Time the routed netlist flat at one mode and corner, by sign-off's constraints or by the hand-off ones
views_stem_mode = $(word 1,$(subst _, ,$(1)))
views_stem_corner = $(word 2,$(subst _, ,$(1)))
port_timing = CHECK_CORNER=$(kit_corner_$(1)) CHECK_DESIGN=$(TOP) CHECK_NETLIST=$(VIEWS_RESULTS)/6_final.v \
	CHECK_SPEF=$(call views_spef,$(1))

$(views_work)/slack_signoff_%.tsv: $(views_matched) $(STAMPS)/views-checks.sum
	$(call port_timing,$(call views_stem_corner,$*)) CHECK_SDC=$(mode_sdc_$(call views_stem_mode,$*)) CHECK_TABLE=$@ \
		$(views_openroad) scripts/port_timing.tcl | tee $(@:.tsv=.log)

$(views_work)/slack_handoff_%.tsv: $(VIEWS_DIR)/$(TOP)_%.sdc $(STAMPS)/views-checks.sum
	$(call port_timing,$(call views_stem_corner,$*)) CHECK_SDC=$< CHECK_TABLE=$@ \
		$(views_openroad) scripts/port_timing.tcl | tee $(@:.tsv=.log)

# Hold the hand-off constraints to sign-off's slack, group by group
$(views_work)/sdc_check_%.passed: $(views_work)/slack_handoff_%.tsv $(views_work)/slack_signoff_%.tsv
	python3 scripts/compare_timing.py $^ --labels hand-off sign-off --tolerance $(SDC_TOLERANCE_PS) \
		--title "Slack in ps, $(call views_stem_mode,$*) mode at $(kit_corner_$(call views_stem_corner,$*))" \
		| tee $(@:.passed=.log)
	touch $@

# Read the arcs at the ports, flat and from the model, with the model's constraints
$(views_work)/arcs_flat_%.tsv: $(views_matched) $(views_work)/$(TOP)_model_%.sdc $(STAMPS)/views-checks.sum
	$(call port_timing,$*) CHECK_SDC=$(views_work)/$(TOP)_model_$*.sdc CHECK_FREE=scan_en CHECK_ARCS=1 CHECK_TABLE=$@ \
		$(views_openroad) scripts/port_timing.tcl | tee $(@:.tsv=.log)

$(views_work)/arcs_model_%.tsv: $(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP).lef $(views_work)/$(TOP)_model_%.sdc \
		$(STAMPS)/views-checks.sum
	CHECK_CORNER=$(kit_corner_$*) CHECK_DESIGN=$(TOP) CHECK_LIBERTY=$< CHECK_LEF=$(VIEWS_DIR)/$(TOP).lef \
		CHECK_SDC=$(views_work)/$(TOP)_model_$*.sdc CHECK_FREE=scan_en CHECK_ARCS=1 CHECK_TABLE=$@ \
		$(views_openroad) scripts/port_timing.tcl | tee $(@:.tsv=.log)

# Hold each model to flat timing, group by group
$(views_work)/liberty_check_%.passed: $(views_work)/arcs_model_%.tsv $(views_work)/arcs_flat_%.tsv
	python3 scripts/compare_timing.py $^ --labels Liberty flat --tolerance $(LIBERTY_TOLERANCE_PS) \
		--title "Arcs in ps at $(kit_corner_$*): setup and hold at inputs, clock to output (setup longest, hold shortest)" \
		| tee $(@:.passed=.log)
	touch $@

# Hold the abstract to the routed layout
$(views_work)/lef_check.passed: $(VIEWS_DIR)/$(TOP).lef $(views_layout) $(STAMPS)/views-checks.sum
	CHECK_LEF=$< CHECK_DEF=$(VIEWS_RESULTS)/6_final.def $(views_openroad) scripts/lef_check.tcl | tee $(@:.passed=.log)
	touch $@

# Place three copies in a trial top with the placement script
$(views_work)/placement_check.passed: $(VIEWS_DIR)/$(TOP)_place.tcl $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_ss.lib \
		$(STAMPS)/views-checks.sum
	CHECK_SCRIPT=$< CHECK_LEF=$(VIEWS_DIR)/$(TOP).lef CHECK_LIBERTY=$(VIEWS_DIR)/$(TOP)_ss.lib CHECK_DESIGN=$(TOP) \
		CHECK_WORK=$(views_work)/placement_check $(views_openroad) scripts/placement_check.tcl | tee $(@:.passed=.log)
	touch $@
