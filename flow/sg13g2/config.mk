export DESIGN_NAME = almere_pum
export PLATFORM = ihp-sg13g2
export KIT = sg13g2
export FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
export SDC_FILE = $(abspath $(FLOW_DIR)/../constraints/func.sdc)

# libraries and corners
# The platform adds the pad library whenever FOOTPRINT_TCL is set, which this block needs not.
export CORNERS = slow fast
export LOAD_ADDITIONAL_FILES = 0

# floorplan
# Set PUM_FIXED_SIDE in um to hold the outline once the RTL is frozen.
export PUM_UTILIZATION = 52
export PUM_CORE_MARGIN = 3.78
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks_sg13g2.tcl
export PINS_ON_HORIZONTAL_EDGES = Metal2
export PINS_ON_VERTICAL_EDGES = Metal3

# scan swap
export SCAN_FLOP_MAP = sg13g2_dfrbp:sg13g2_sdfrbp
export SCAN_DATA_PIN = SCD
export SCAN_ENABLE_PIN = SCE
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# power grid
export PDN_TCL = $(FLOW_DIR)/pdn_sg13g2.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_grid.tcl

# placement
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/regions.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/release_regions.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62

# scan stitching and placement repair
export PRE_RESIZE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_PORT_BUFFER = sg13g2_buf_2 A X
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl

# routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
