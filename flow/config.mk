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

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# CORE_ASPECT_RATIO is height over width, so 1 / 1.4 gives the 1.4:1 outline.
export CORE_UTILIZATION = 53
export CORE_ASPECT_RATIO = 0.7143
export CORE_MARGIN = 1.0

export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/scripts/outline.tcl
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
export DPD_KEEPOUT = 20
export DPD_CHANNEL = 14
export DPD_STRIP = 14
export DPD_TAP_DISTANCE = 25
export DPD_WEST_SHARE = 0.15
export DPD_SLICE_PITCH = 4
export DPD_WEST_PIN_PITCH = 1.2

# Placement
# Ports stay unbuffered because the input and output registers sit at the pins.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/scripts/slices.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/scripts/scan_chains.tcl
export DPD_SCAN_CHAINS = 16

export PLACE_DENSITY = 0.66
export DONT_BUFFER_PORTS = 1

# Reports
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/scripts/final_rc.tcl

# Routing layers
# Signals stay below M8, which with M9 carries only the power straps. M1 holds the cell pins and rails, and the
# router lands on it only at pins, so signal routing starts at M2.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
