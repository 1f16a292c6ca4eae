# Layout flow

SYNTH_NETLIST_FILES ?= $(SYNTH_NETLIST)
SDC_FILE ?= flow/constraints/dpd_flow.sdc
FLOW_WORK ?= $(BUILD)/flow
OPENROAD ?= openroad

flow_work := $(abspath $(FLOW_WORK))
flow_results := $(flow_work)/results
flow_config := $(abspath flow/config.mk)
floorplan_scripts := $(addprefix flow/scripts/,scan_swap.tcl pins.tcl plan.tcl macros.tcl taps.tcl pdn.tcl)
place_scripts := $(addprefix flow/scripts/,slices.tcl scan_chains.tcl spares.tcl) $(PNR_PLACE_TCL)
cts_scripts := $(addprefix flow/scripts/,pre_cts.tcl post_cts.tcl downsize.tcl recovery.tcl wire_rc.tcl)
grt_scripts := $(addprefix flow/scripts/,post_grt.tcl vt_recovery.tcl recovery.tcl)

# Bound the clock tree's skew
# 30 ps keeps every port register well inside sign-off's window round the mean clock arrival (5% of the period).
CLOCK_SKEW_PS := 30

# The platform sets SET_RC_TCL after the design's settings, so the flow's own wire values go on the command line.
# The tool include may name a hook that runs before global placement (PNR_PLACE_TCL).
# The flow's steps run one after another even under make -j, because a call that names several steps expects them
# in order, and each step takes NUM_CORES threads of its own.
# $(call orfs_in,WORK_FOLDER) runs the flow in another folder, as the ECO stage does.
orfs_in = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(flow_config) \
	OPENROAD_EXE=$(PNR_EXE) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST_FILES)) \
	SDC_FILE=$(abspath $(SDC_FILE)) \
	SET_RC_TCL=$(abspath flow/scripts/wire_rc.tcl) \
	CTS_SKEW_ARGS="$(call pnr_cts_skew,$(CLOCK_SKEW_PS))" \
	PRE_GLOBAL_PLACE_TCL=$(PNR_PLACE_TCL) \
	WORK_HOME=$(1) \
	RESULTS_DIR=$(1)/results \
	LOG_DIR=$(1)/logs \
	REPORTS_DIR=$(1)/reports \
	OBJECTS_DIR=$(1)/objects
orfs = $(call orfs_in,$(flow_work))

.PHONY: floorplan place cts grt route final gds layout-picture

floorplan: $(flow_results)/2_floorplan.odb
place: $(flow_results)/3_place.odb $(flow_results)/3_place.def
cts: $(flow_results)/4_cts.odb
grt: $(flow_results)/5_1_grt.odb
route: $(flow_results)/5_route.odb
final: $(flow_results)/6_final.odb $(flow_results)/6_final.def $(flow_results)/6_final.gds
gds: $(flow_results)/6_final.gds

# Read the netlist
$(flow_results)/1_synth.odb: $(SYNTH_NETLIST_FILES) $(SDC_FILE) flow/constraints/dpd_func.sdc flow/config.mk
	mkdir -p $(flow_results)
	cp $(SYNTH_NETLIST_FILES) $(flow_results)/1_2_yosys.v
	cp $(SDC_FILE) $(flow_results)/1_2_yosys.sdc
	$(orfs) do-1_synth

# Run each stage again when its input or its own scripts change
$(flow_results)/2_floorplan.odb: $(flow_results)/1_synth.odb flow/config.mk $(floorplan_scripts)
	$(orfs) do-floorplan

$(flow_results)/3_place.odb: $(flow_results)/2_floorplan.odb $(place_scripts)
	$(orfs) do-place

$(flow_results)/4_cts.odb: $(flow_results)/3_place.odb $(cts_scripts)
	$(orfs) do-cts

$(flow_results)/5_1_grt.odb: $(flow_results)/4_cts.odb $(grt_scripts)
	$(orfs) do-grt

$(flow_results)/5_route.odb: $(flow_results)/5_1_grt.odb
	$(orfs) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(flow_results)/6_final.odb: $(flow_results)/5_route.odb flow/scripts/final_rc.tcl
	$(orfs) do-final

# Merge the cells' layouts into the GDS
$(flow_results)/6_final.gds: $(flow_results)/6_final.odb
	$(orfs) do-gds

# Write a stage as DEF for sign-off and the pictures
$(flow_results)/%.def: $(flow_results)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(PNR_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl

layout-picture: $(flow_results)/6_final.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_DIR=$(flow_work)/pictures \
		$(OPENROAD) -no_init -exit scripts/layout_picture.tcl
