# The 1.1 GHz speed grade: the 1.0 GHz build's settings, outline, pins and grid, at a
# 0.9 ns core clock.
include $(dir $(DESIGN_CONFIG))../asap7/config.mk

export PUM_CLK_PERIOD_NS = 0.9

# The setup goal is a pass, so the setup margin is the worst optimism, +2.5 ps on the first
# layout of revision C, and the guard of 10 ps alone. Its hold optimism, +1.5 ps on register
# paths, is within the 1.0 GHz build's hold margin.
export SETUP_SLACK_MARGIN = 13
