export DESIGN_NAME = almere_pum
export PLATFORM = asap7
export KIT = asap7
export FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
export SDC_FILE = $(abspath $(FLOW_DIR)/../constraints/func.sdc)
export PUM_CLK_PERIOD_NS = 1.0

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
# The side is held since the RTL freeze, at the value that the scan-inserted netlist
# of the frozen RTL gives for 52% of the L's rows.
export PUM_FIXED_SIDE = 98.82
export PUM_UTILIZATION = 52
# The side is fixed, so the starting utilization follows the netlist. The mask and the
# register file's gates of release 1.2 took it past 52%, and the floorplan check allows 54.
export PUM_UTILIZATION_MAX = 54
export PUM_CORE_MARGIN = 0.54
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/revision_ties.tcl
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

# spare cells, scan stitching and placement repair
# roles, cells and counts of each spare group
export SPARE_CELLS = inv:INVx1_ASAP7_75t_L:2 nand2:NAND2x1_ASAP7_75t_L:2 nor2:NOR2x1_ASAP7_75t_L:2 \
  aoi22:AOI22x1_ASAP7_75t_L:1 xor2:XOR2x1_ASAP7_75t_L:1 buf:BUFx2_ASAP7_75t_L:1 delay:HB1xp67_ASAP7_75t_L:1 \
  flop:SDFHx1_ASAP7_75t_L:1 tiehi:TIEHIx1_ASAP7_75t_L:1 tielo:TIELOx1_ASAP7_75t_L:1
export PRE_RESIZE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L A Y
# Links kept inside their clock group cut the scan-link hold buffers from 346 to 18, for
# 2% more wire.
export SCAN_CLOCK_GROUPS = 1
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl

# layer parasitics fitted to sign-off's extraction of release 1.4's routed layout of this
# build (make layer-rc), read at every stage that estimates wires
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/asap7/layer_rc.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# clock tree
# clock_tree.tcl puts the gates at their registers and lays a root and trunk, on which the
# tree is built. The timing repair waits for cts_repair.tcl, which reads the constraints
# again over the built tree, since the port budgets follow its mean arrival.
export PUM_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export CLOCK_WIRE_LAYER = M5
export CLOCK_TRUNK_BUFFER = BUFx12_ASAP7_75t_L A Y
export CTS_ARGS = -root_buf BUFx8_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -balance_levels $(CTS_LIMITS)
# The tree builder sizes each leaf from every buffer that the libraries offer and took the
# largest, BUFx12f in SLVT, for leaves of 13 to 30 registers whose slew stayed near 25 ps:
# leaf buffers drew more power than any other class of cell. Buffers above BUFx8 and every
# buffer but LVT are barred while the tree is built, and the repair has them all again.
export CTS_DONT_USE = BUFx10_* BUFx12_* BUFx12f_* BUFx16f_* BUFx24_* *_SL *_R
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
# the kit's delay cells, freed for the hold repair
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
# The gates' subtrees are brought to the free registers' mean arrival at the fast corner, and
# the stream input registers' gates to the lead that clock_balance.tcl chooses from the two
# hold classes that it trades. A gate ahead of its mark takes up to two of these buffers at
# its clock pin and one of these sizes, by trial.
export CLOCK_BALANCE_CELLS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R
export CLOCK_BALANCE_GATES = ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L \
  ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R
export CLOCK_BALANCE_TOLERANCE = 2.5
export CLOCK_BALANCE_PASSES = 3
# Sign-off holds port registers within 5% of the period of the mean at every corner, 45 ps on
# the grade, and the slow corner reads the lead about a third larger than the fast one.
export CLOCK_LEAD_MAX = 30
export CLOCK_LEAD_LEVELS = 3
# The repair acts only on paths under these margins. The setup margin is the setup goal of
# +55 ps, the worst optimism of the flow's slack after global route against sign-off's at the
# 100 worst setup endpoints, and a guard of 10 ps. The hold margin is the worst optimism of
# register paths at the 100 worst hold endpoints and a guard of 2 ps. On the first layout of
# revision C the optimism read +0.9 ps for setup and +1.4 ps for hold (make
# slack-correlation-asap7 SLACK_TABLE=flow/asap7/layer_rc.tcl). Paths from ports read up to
# 13.3 ps, because the flow's timer and sign-off count them from different registers at the
# mean clock arrival, and they met hold by 7.9 ps or more at sign-off.
export SETUP_SLACK_MARGIN = 66
export HOLD_SLACK_MARGIN = 4
# after global routing, hold is repaired only where it fails (global_route.tcl)
export GLOBAL_ROUTE_HOLD_SLACK_MARGIN = -0.001

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_asap7.tcl

# typical corner, for the clock report
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
