export DESIGN_NAME = almere_pum
export PLATFORM = asap7
export KIT = asap7
export FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
export SDC_FILE = $(abspath $(FLOW_DIR)/../constraints/func.sdc)

# libraries and corners
# LVT comes first, so taps, ties and fillers are LVT. SLVT is there for repair only.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# The platform bars SDF* and sets this list after the design's, so override it: scan flops
# must be sizeable once swapped in, and DFFHQx4 has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*

# floorplan
# Set PUM_FIXED_SIDE in um to hold the outline once the RTL is frozen.
export PUM_UTILIZATION = 52
export PUM_CORE_MARGIN = 0.54
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export PINS_ON_HORIZONTAL_EDGES = M5
export PINS_ON_VERTICAL_EDGES = M4

# scan swap
export SCAN_FLOP_MAP = DFFHQN:SDFH DFFLQN:SDFL
export SCAN_DATA_PIN = SI
export SCAN_ENABLE_PIN = SE
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# taps and power grid
export TAPCELL_TCL = $(FLOW_DIR)/taps_asap7.tcl
export PDN_TCL = $(FLOW_DIR)/pdn_asap7.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_grid.tcl

# placement
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/regions.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/release_regions.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62

# scan stitching and placement repair
export PRE_RESIZE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L A Y
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
