# The 1.1 GHz speed grade: the 1.0 GHz build's settings, outline, pins and grid, at a
# 0.9 ns core clock.
include $(dir $(DESIGN_CONFIG))../asap7/config.mk

export PUM_CLK_PERIOD_NS = 0.9
