# The compact derivative: the 1.0 GHz build's settings, pins and grid in the box of at most
# 8,400 um2 that its chip gives the block.
include $(dir $(DESIGN_CONFIG))../asap7/config.mk

export PUM_CLK_PERIOD_NS = 1.0

# floorplan
# The largest side in steps of two rows within 8,400 um2. The box is fixed, so the starting
# utilization follows from it and the netlist, about 62.3% of the rows, and the floorplan
# check holds it to its own window.
export PUM_FIXED_SIDE = 91.26
export PUM_UTILIZATION = 62.3
export PUM_UTILIZATION_MAX = 63.5

# placement
# The movable cells and port buffers need 0.63 of the free rows, above the 1.0 GHz build's
# 0.62, which the placer would raise on every run.
export PLACE_DENSITY = 0.68

# The delay line's regions keep the 1.0 GHz build's fractions of the side, which its cells fill
# 62% to 63% at this side, within the density. The north arm's, filled 84%, grows south to
# 0.81 of the side, 66% full, so the placer need not raise the density there.
export DELAY_REGION_BOXES = north_arm_delay {{0.51 0.81 0.99 0.99}}

# spare cells
# The corner's channel, a square of a fifth of the side about the inner corner, where the
# half-sorter buses and the density broadcast cross the pinch. A group at 0.50 0.40 0.60 0.50
# went to the west arm's corner under the notch, which then read 85% of the routing that
# the global router allows against 76% without it. The group whose point falls in the
# channel stands outside it.
export SPARE_CHANNEL = 0.40 0.40 0.60 0.60

# repair margins
# The setup goal of +55 ps with no optimism left on the first layout of revision C (its worst
# read -2.8 ps) and the guard of 10 ps; the hold optimism of register paths, +1.0 ps, and
# the guard of 2 ps.
export SETUP_SLACK_MARGIN = 65
export HOLD_SLACK_MARGIN = 3
