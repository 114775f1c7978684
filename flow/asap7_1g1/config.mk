# The 1.1 GHz speed grade: the 1.0 GHz build's settings, outline, pins and grid, at a
# 0.9 ns core clock.
include $(dir $(DESIGN_CONFIG))../asap7/config.mk

export PUM_CLK_PERIOD_NS = 0.9

# Sign-off holds the port registers within 5% of the period from the mean, 45 ps here. With
# the 1.0 GHz build's lead of 20 ps the clock gates of the stream input registers moved up
# far enough to put them 40.1 ps ahead. At 10 ps they move one level less, 24.1 ps ahead,
# and the input hop takes 101 more hold buffers.
export PORT_CLOCK_LEAD = 10
