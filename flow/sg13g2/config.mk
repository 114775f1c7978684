export DESIGN_NAME = almere_pum
export PLATFORM = ihp-sg13g2
export KIT = sg13g2
export FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
export SDC_FILE = $(abspath $(FLOW_DIR)/../constraints/func.sdc)
# the core clock at 6.0 ns, a little under the specification's 6.024 ns
export PUM_CLK_PERIOD_NS = 6.0

# libraries and corners
# The platform adds the pad library whenever FOOTPRINT_TCL is set, which this block needs not.
export CORNERS = slow fast
export LOAD_ADDITIONAL_FILES = 0

# floorplan
# The side is held since the RTL freeze, at the value that the scan-inserted netlist
# of the frozen RTL gives for 52% of the L's rows.
export PUM_FIXED_SIDE = 1209.60
export PUM_UTILIZATION = 52
# The side is fixed, so the starting utilization follows the netlist. The mask and the
# register file's gates of release 1.2 took it past 52%, and the floorplan check allows 54.
export PUM_UTILIZATION_MAX = 54
export PUM_CORE_MARGIN = 3.78
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/revision_ties.tcl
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

# spare cells, scan stitching and placement repair
# Roles, cells and counts of each spare group. The two antenna diodes are there for a
# metal-only change, whose new nets cannot climb above the held layers to a jumper.
export SPARE_CELLS = inv:sg13g2_inv_1:2 nand2:sg13g2_nand2_1:2 nor2:sg13g2_nor2_1:2 aoi22:sg13g2_a22oi_1:1 \
  xor2:sg13g2_xor2_1:1 buf:sg13g2_buf_2:1 delay:sg13g2_dlygate4sd3_1:1 flop:sg13g2_sdfrbp_1:1 \
  tiehi:sg13g2_tiehi:1 tielo:sg13g2_tielo:3 antenna:sg13g2_antennanp:2
# A group ties 19 inputs low and the libraries' default_max_fanout is 8, so its three
# tie-lows drive 8, 8 and 3.
export SPARE_TIE_FANOUT = 8
export PRE_RESIZE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_PORT_BUFFER = sg13g2_buf_2 A X
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl

# layer parasitics fitted to sign-off's extraction of release 1.4's routed layout of this
# build (make layer-rc), read at every stage that estimates wires
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/sg13g2/layer_rc.tcl

# routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# clock tree
# clock_tree.tcl puts the gates at their registers and lays a root and trunk, on which the
# tree is built. The timing repair waits for cts_repair.tcl, which reads the constraints
# again over the built tree, since the port budgets follow its mean arrival. Liberty's
# fanout limit of 8 holds on clock nets too, hence clusters of 8.
export PUM_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export CLOCK_TRUNK_BUFFER = sg13g2_buf_16 A X
export CTS_ARGS = -root_buf sg13g2_buf_4 -buf_list {sg13g2_buf_2 sg13g2_buf_4} \
  -sink_clustering_enable -sink_clustering_size 8 -repair_clock_nets -balance_levels $(CTS_LIMITS)
# The tree builder sizes each leaf from every buffer that the libraries offer and took
# sg13g2_buf_16 for most leaves, each of at most 8 registers: leaf buffers drew more
# power than any other class of cell. With sg13g2_buf_16 barred it took sg13g2_buf_8,
# whose leaves reached 88 ps of slew at the slow corner against 150 ps allowed. Both are
# barred while the tree is built, and the repair has them again.
export CTS_DONT_USE = sg13g2_buf_8 sg13g2_buf_16
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
# The gates' subtrees are brought to the free registers' mean arrival at the fast corner, and
# the stream input registers' gates to the lead that clock_balance.tcl chooses. The library
# has one clock gate with a test enable, so only buffers at a gate's clock pin tune it, and a
# level of the tree or a buffer is 50 to 100 ps at the fast corner: a gate within 25 ps of its
# mark, half the hold uncertainty, is left where it is.
export CLOCK_BALANCE_CELLS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CLOCK_BALANCE_GATES = sg13g2_slgcp_1
export CLOCK_BALANCE_TOLERANCE = 0.025
export CLOCK_BALANCE_PASSES = 3
export CLOCK_LEAD_MAX = 0.3
export CLOCK_LEAD_LEVELS = 2
# The repair acts only on paths under these margins. The setup margin is the setup goal of
# +0.51 ns, the worst optimism of the flow's slack after global route against sign-off's at
# the 100 worst setup endpoints and a guard of 0.02 ns; the hold margin is the worst optimism
# of register paths at the 100 worst hold endpoints and a guard of 0.01 ns. On the first layout
# of revision C the optimism read +0.103 ns and +0.033 ns (make slack-correlation-sg13g2
# SLACK_TABLE=flow/sg13g2/layer_rc.tcl), and on the second, repaired to 0.64 ns, +0.134 ns
# and +0.032 ns, so the setup margin takes the larger. Release 1.4 repaired setup to 0.9 ns.
export SETUP_SLACK_MARGIN = 0.67
export HOLD_SLACK_MARGIN = 0.045
# after global routing, hold is repaired only where it fails (global_route.tcl)
export GLOBAL_ROUTE_HOLD_SLACK_MARGIN = -0.000001

# global route
# Metal2 carries the pin access of every cell and the pins of the horizontal edges, so the
# router keeps most of it free; its detailed passes then take half the time.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export GLOBAL_ROUTE_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4-Metal5 0.15

# fill
# Decap cells break Metal1 spacing (M1.b) in the kit's deck, so the rows get plain fill.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# typical corner, for the clock report
export TYPICAL_LIB_FILES = $(TYP_LIB_FILES)
