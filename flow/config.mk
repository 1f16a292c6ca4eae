# Albula-DPD layout settings

export DESIGN_NAME = dpd
export DESIGN_NICKNAME = dpd
export PLATFORM = asap7

export NUM_CORES = 8

# Libraries
# LVT comes first, so taps, ties and fillers are LVT like the flops.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast

export ADDITIONAL_LEFS = $(foreach macro,$(DPD_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(DPD_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The frozen netlist places 8,116 um2 of cells and macros at the floorplan, with every flop at its scan size, which
# a core of 15,313 um2 holds at the starting utilization of 53%. The core is 2,727 sites by 387 rows
# (147.258 x 104.490 um) and the die adds 19 sites and 4 rows on each side, so that the die is 2,765 sites by 395
# rows, 1.400:1 (doc/plan.rst, section Outline).
# The register-file derivative (GRADE=rf) holds 7,478 um2 of cells and macros in a core of 14,110 um2 at least, so
# its core is 2,615 sites by 371 rows (141.210 x 100.170 um) and its die 2,653 sites by 379 rows, 1.400:1
# (doc/plan.rst, section Register-file derivative). The register file's layout view is empty.
ifeq ($(DPD_GRADE),rf)
export DIE_AREA = 0 0 143.262 102.330
export CORE_AREA = 1.026 1.080 142.236 101.250
export GDS_ALLOW_EMPTY = fake.*
else
export DIE_AREA = 0 0 149.310 106.650
export CORE_AREA = 1.026 1.080 148.284 105.570
endif
export DPD_START_UTILIZATION = 53

# The 1474.56 MHz grade keeps this outline, and its deeper pipeline starts at 55.9% in the same core. Its bound
# leaves one point above that for the netlist to grow before the east zone must be judged again (doc/plan.rst,
# section Speed grade 1474.56 MHz).
export DPD_START_BOUND_1474 = 57

export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scripts/scan_swap.tcl
export IO_CONSTRAINTS = $(DESIGN_DIR)/scripts/pins.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/scripts/macros.tcl
export TAPCELL_TCL = $(DESIGN_DIR)/scripts/taps.tcl
export PDN_TCL = $(DESIGN_DIR)/scripts/pdn.tcl

export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Floorplan rules of the team's hooks, in microns
# DPD_WEST_SHARE is the west zone's part of the width beside the macro band, set from the density map of the
# first placements. The share of 0.29 that the cell areas gave left the west zone at 35% density against 55% in
# the east, because the basis terms pull their logic towards the lanes. At 0.15 the east zone gains 14 um.
# DPD_WEST_PIN_PITCH packs the inputs round dpd_clk, so that the input registers stay beside their pins.
# DPD_MACRO_GAP leaves routing room between the macros of a column for the pins at their top and bottom edges.
export DPD_KEEPOUT = 20
export DPD_CHANNEL = 14
export DPD_STRIP = 14
export DPD_TAP_DISTANCE = 25
export DPD_WEST_SHARE = 0.15
export DPD_SLICE_PITCH = 4
export DPD_WEST_PIN_PITCH = 1.2
export DPD_MACRO_GAP = 0.96

# Constraints
# The flow reads a variant of the functional SDC that leaves scan_en free. The tree step reads it again.
export DPD_FUNC_SDC = $(DESIGN_DIR)/constraints/dpd_func.sdc
export DPD_FLOW_SDC = $(DESIGN_DIR)/constraints/dpd_flow.sdc

# Placement
# Every switching port gets a buffer right at its pin, ahead of the port registers beside it.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/scripts/slices.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/scripts/scan_chains.tcl
export DPD_SCAN_CHAINS = 16

# Spare cells
# Clusters of the same mix stand on a grid of about 15 um, so that every register lies within 15 um (Manhattan)
# of one, and the largest likely fix near one place finds some 50 gates within that reach (doc/plan.rst, section
# Spare cells). They are added after the chains are stitched, so no spare flop joins a chain.
export PRE_RESIZE_TCL = $(DESIGN_DIR)/scripts/spares.tcl
export DPD_SPARE_PITCH = 15
export DPD_SPARE_REACH = 15
export DPD_SPARE_CLUSTER = INVx2:2 BUFx2:1 NAND2x1:2 NOR2x1:2 NAND3x1:1 NOR3x1:1 AOI22x1:1 OAI22x1:1 AO22x1:1 XOR2x1:1 SDFHx1:1

export PLACE_DENSITY = 0.66

# Clock tree
# The macros' clock pins leave the net before the tree is built and join it afterwards, ahead of the registers
# by a designed amount. The chains are stitched again leaf by leaf once the tree stands. Timing is repaired only
# once the constraints have been read against the built tree, because the port budgets count from the mean
# arrival at the registers. The bound on skew comes from flow.mk as CTS_SKEW_ARGS, because only the tool include
# knows how the tree builder takes it. Leaves of up to 40 sinks within 40 um, built from buffers up to BUFx10,
# took 0.3 mW off the tree at the same skew bound (doc/plan.rst, section Power and area).
export PRE_CTS_TCL = $(DESIGN_DIR)/scripts/pre_cts.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/scripts/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets $(CTS_SKEW_ARGS) \
	-sink_clustering_size 40 -sink_clustering_max_diameter 40 \
	-buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R}

# Macro clocks ahead of the registers' mean arrival at the fast corner, in ps
export DPD_MACRO_CLOCK_EARLY = 50

# Clock gate of a register file's clock pin
# The gate of the RTL, at x1, took the pin 83 to 103 ps behind the gate's input at FF, which left the register
# files' clocks at the registers' mean even from the root of the tree.
export DPD_MACRO_GATE = ICGx4_ASAP7_75t_R

# Repair
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# Setup slack that downsizing after the repair keeps, in ps, and the share of a slew or capacitance limit that
# downsizing and threshold recovery may fill on the nets that they touch
export DPD_DOWNSIZE_MARGIN = 30
export DPD_RECOVERY_LOAD_SHARE = 0.7

# Hold buffers allowed in the routed layout, half of those of release 1.1
export DPD_HOLD_BUFFER_LIMIT = 1100

# Global route
# Threshold recovery after the last repair keeps this much setup slack at the slow corner, in ps
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/scripts/post_grt.tcl
export DPD_VT_RECOVERY_MARGIN = 20

# Reports
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/scripts/final_rc.tcl

# Routing layers
# Signals stay below M8, which with M9 carries only the power straps. M1 holds the cell pins and rails, and the
# router lands on it only at pins, so signal routing starts at M2.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
