# The 1.1 GHz speed grade: the 1.0 GHz build's settings, outline, pins and grid, at a
# 0.9 ns core clock.
include $(dir $(DESIGN_CONFIG))../asap7/config.mk

export PUM_CLK_PERIOD_NS = 0.9

# The repair margins: the setup goal is a pass, so the setup margin is the worst optimism and
# its guard alone.
export SETUP_SLACK_MARGIN = 10
