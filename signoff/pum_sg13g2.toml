include = "signoff/pum_sg13g2.limits.toml"
design = "designs/pum_sg13g2.json"

# power recovered to at most 90% of the baseline of release 1.2 (81.717 mW, recorded at 4f1582f),
# rounded down to 0.01 mW
[[goal]]
figure = "power_mw"
max = 73.54

# release 1.1.1's setup margin (+0.636 ns) kept within 2% of the period
[[goal]]
figure = "setup_slack_ns"
min = 0.51

# release 1.6: release 1.4's power (64.219 mW) plus 1%, rounded to 0.01 mW, which leaves room for
# a balanced tree's extra clock buffers
[[goal]]
figure = "power_mw"
max = 64.86

[files]
synth = "build/pum_sg13g2/synth/almere_pum.v"
def = "build/pum_sg13g2/flow/results/ihp-sg13g2/almere_pum/base/6_final.def"
gds = "build/pum_sg13g2/flow/results/ihp-sg13g2/almere_pum/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { KIT = "sg13g2", PUM_CLK_PERIOD_NS = "6.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { KIT = "sg13g2" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# port budgets in scan shift, where the stream and the register interface are idle
[[timing.port]]
name = "tower_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 45]
output_pct = [0, 45]

# IR drop is judged from the chip's TopMetal2 straps, which run east to west over the block
# with each rail every 151.2 um, VDD and VSS interleaved. Each point is a crossing with a
# TopMetal1 strap of the same rail, where a TopVia2 joins them
# (flow/feed_points.py --chip-straps 151.2).
[power]
sources.VDD = [["TopMetal1", 23.64, 37.8], ["TopMetal1", 23.64, 189], ["TopMetal1", 23.64, 340.2], ["TopMetal1", 23.64, 491.4], ["TopMetal1", 99.24, 37.8], ["TopMetal1", 99.24, 189], ["TopMetal1", 99.24, 340.2], ["TopMetal1", 99.24, 491.4], ["TopMetal1", 174.84, 37.8], ["TopMetal1", 174.84, 189], ["TopMetal1", 174.84, 340.2], ["TopMetal1", 174.84, 491.4], ["TopMetal1", 250.44, 37.8], ["TopMetal1", 250.44, 189], ["TopMetal1", 250.44, 340.2], ["TopMetal1", 250.44, 491.4], ["TopMetal1", 326.04, 37.8], ["TopMetal1", 326.04, 189], ["TopMetal1", 326.04, 340.2], ["TopMetal1", 326.04, 491.4], ["TopMetal1", 401.64, 37.8], ["TopMetal1", 401.64, 189], ["TopMetal1", 401.64, 340.2], ["TopMetal1", 401.64, 491.4], ["TopMetal1", 477.24, 37.8], ["TopMetal1", 477.24, 189], ["TopMetal1", 477.24, 340.2], ["TopMetal1", 477.24, 491.4], ["TopMetal1", 552.84, 37.8], ["TopMetal1", 552.84, 189], ["TopMetal1", 552.84, 340.2], ["TopMetal1", 552.84, 491.4], ["TopMetal1", 628.44, 37.8], ["TopMetal1", 628.44, 189], ["TopMetal1", 628.44, 340.2], ["TopMetal1", 628.44, 491.4], ["TopMetal1", 628.44, 642.6], ["TopMetal1", 628.44, 793.8], ["TopMetal1", 628.44, 945], ["TopMetal1", 628.44, 1096.2], ["TopMetal1", 704.04, 37.8], ["TopMetal1", 704.04, 189], ["TopMetal1", 704.04, 340.2], ["TopMetal1", 704.04, 491.4], ["TopMetal1", 704.04, 642.6], ["TopMetal1", 704.04, 793.8], ["TopMetal1", 704.04, 945], ["TopMetal1", 704.04, 1096.2], ["TopMetal1", 779.64, 37.8], ["TopMetal1", 779.64, 189], ["TopMetal1", 779.64, 340.2], ["TopMetal1", 779.64, 491.4], ["TopMetal1", 779.64, 642.6], ["TopMetal1", 779.64, 793.8], ["TopMetal1", 779.64, 945], ["TopMetal1", 779.64, 1096.2], ["TopMetal1", 855.24, 37.8], ["TopMetal1", 855.24, 189], ["TopMetal1", 855.24, 340.2], ["TopMetal1", 855.24, 491.4], ["TopMetal1", 855.24, 642.6], ["TopMetal1", 855.24, 793.8], ["TopMetal1", 855.24, 945], ["TopMetal1", 855.24, 1096.2], ["TopMetal1", 930.84, 37.8], ["TopMetal1", 930.84, 189], ["TopMetal1", 930.84, 340.2], ["TopMetal1", 930.84, 491.4], ["TopMetal1", 930.84, 642.6], ["TopMetal1", 930.84, 793.8], ["TopMetal1", 930.84, 945], ["TopMetal1", 930.84, 1096.2], ["TopMetal1", 1006.44, 37.8], ["TopMetal1", 1006.44, 189], ["TopMetal1", 1006.44, 340.2], ["TopMetal1", 1006.44, 491.4], ["TopMetal1", 1006.44, 642.6], ["TopMetal1", 1006.44, 793.8], ["TopMetal1", 1006.44, 945], ["TopMetal1", 1006.44, 1096.2], ["TopMetal1", 1082.04, 37.8], ["TopMetal1", 1082.04, 189], ["TopMetal1", 1082.04, 340.2], ["TopMetal1", 1082.04, 491.4], ["TopMetal1", 1082.04, 642.6], ["TopMetal1", 1082.04, 793.8], ["TopMetal1", 1082.04, 945], ["TopMetal1", 1082.04, 1096.2], ["TopMetal1", 1157.64, 37.8], ["TopMetal1", 1157.64, 189], ["TopMetal1", 1157.64, 340.2], ["TopMetal1", 1157.64, 491.4], ["TopMetal1", 1157.64, 642.6], ["TopMetal1", 1157.64, 793.8], ["TopMetal1", 1157.64, 945], ["TopMetal1", 1157.64, 1096.2]]
sources.VSS = [["TopMetal1", 17.44, 113.4], ["TopMetal1", 17.44, 264.6], ["TopMetal1", 17.44, 415.8], ["TopMetal1", 17.44, 567], ["TopMetal1", 93.04, 113.4], ["TopMetal1", 93.04, 264.6], ["TopMetal1", 93.04, 415.8], ["TopMetal1", 93.04, 567], ["TopMetal1", 168.64, 113.4], ["TopMetal1", 168.64, 264.6], ["TopMetal1", 168.64, 415.8], ["TopMetal1", 168.64, 567], ["TopMetal1", 244.24, 113.4], ["TopMetal1", 244.24, 264.6], ["TopMetal1", 244.24, 415.8], ["TopMetal1", 244.24, 567], ["TopMetal1", 319.84, 113.4], ["TopMetal1", 319.84, 264.6], ["TopMetal1", 319.84, 415.8], ["TopMetal1", 319.84, 567], ["TopMetal1", 395.44, 113.4], ["TopMetal1", 395.44, 264.6], ["TopMetal1", 395.44, 415.8], ["TopMetal1", 395.44, 567], ["TopMetal1", 471.04, 113.4], ["TopMetal1", 471.04, 264.6], ["TopMetal1", 471.04, 415.8], ["TopMetal1", 471.04, 567], ["TopMetal1", 546.64, 113.4], ["TopMetal1", 546.64, 264.6], ["TopMetal1", 546.64, 415.8], ["TopMetal1", 546.64, 567], ["TopMetal1", 622.24, 113.4], ["TopMetal1", 622.24, 264.6], ["TopMetal1", 622.24, 415.8], ["TopMetal1", 622.24, 567], ["TopMetal1", 622.24, 718.2], ["TopMetal1", 622.24, 869.4], ["TopMetal1", 622.24, 1020.6], ["TopMetal1", 622.24, 1171.8], ["TopMetal1", 697.84, 113.4], ["TopMetal1", 697.84, 264.6], ["TopMetal1", 697.84, 415.8], ["TopMetal1", 697.84, 567], ["TopMetal1", 697.84, 718.2], ["TopMetal1", 697.84, 869.4], ["TopMetal1", 697.84, 1020.6], ["TopMetal1", 697.84, 1171.8], ["TopMetal1", 773.44, 113.4], ["TopMetal1", 773.44, 264.6], ["TopMetal1", 773.44, 415.8], ["TopMetal1", 773.44, 567], ["TopMetal1", 773.44, 718.2], ["TopMetal1", 773.44, 869.4], ["TopMetal1", 773.44, 1020.6], ["TopMetal1", 773.44, 1171.8], ["TopMetal1", 849.04, 113.4], ["TopMetal1", 849.04, 264.6], ["TopMetal1", 849.04, 415.8], ["TopMetal1", 849.04, 567], ["TopMetal1", 849.04, 718.2], ["TopMetal1", 849.04, 869.4], ["TopMetal1", 849.04, 1020.6], ["TopMetal1", 849.04, 1171.8], ["TopMetal1", 924.64, 113.4], ["TopMetal1", 924.64, 264.6], ["TopMetal1", 924.64, 415.8], ["TopMetal1", 924.64, 567], ["TopMetal1", 924.64, 718.2], ["TopMetal1", 924.64, 869.4], ["TopMetal1", 924.64, 1020.6], ["TopMetal1", 924.64, 1171.8], ["TopMetal1", 1000.24, 113.4], ["TopMetal1", 1000.24, 264.6], ["TopMetal1", 1000.24, 415.8], ["TopMetal1", 1000.24, 567], ["TopMetal1", 1000.24, 718.2], ["TopMetal1", 1000.24, 869.4], ["TopMetal1", 1000.24, 1020.6], ["TopMetal1", 1000.24, 1171.8], ["TopMetal1", 1075.84, 113.4], ["TopMetal1", 1075.84, 264.6], ["TopMetal1", 1075.84, 415.8], ["TopMetal1", 1075.84, 567], ["TopMetal1", 1075.84, 718.2], ["TopMetal1", 1075.84, 869.4], ["TopMetal1", 1075.84, 1020.6], ["TopMetal1", 1075.84, 1171.8], ["TopMetal1", 1151.44, 113.4], ["TopMetal1", 1151.44, 264.6], ["TopMetal1", 1151.44, 415.8], ["TopMetal1", 1151.44, 567], ["TopMetal1", 1151.44, 718.2], ["TopMetal1", 1151.44, 869.4], ["TopMetal1", 1151.44, 1020.6], ["TopMetal1", 1151.44, 1171.8]]

# clock domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset pin enters its own domain through a two-flop synchronizer that times both edges"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode takes each reset pin past its synchronizer, so that scan controls the resets; the pins are held still while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_regs.acknowledge", "u_regs.core_ready"]
reason = "request, acknowledge and core-ready are levels of the four-phase handshake, each through a two-flop pum_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_write", "u_apb_bridge.request_address", "u_apb_bridge.request_write_data"]
gated_by = ["u_regs.u_request_sync.stable_q"]
reason = "the bridge holds the request fields from the edge at which the request rises until the acknowledge returns, and the register file captures them after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data", "u_regs.response_error"]
gated_by = ["u_apb_bridge.u_acknowledge_sync.stable_q"]
reason = "the register file holds read data and error while the acknowledge is high, and the bridge loads them after the synchronized acknowledge"
