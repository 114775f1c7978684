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
