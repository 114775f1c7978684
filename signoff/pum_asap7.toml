include = "signoff/pum_asap7.limits.toml"
design = "designs/pum_asap7.json"

# power recovered to at most 90% of the baseline of release 1.2 (13.826 mW, recorded at 4f1582f),
# rounded down to 0.01 mW
[[goal]]
figure = "power_mw"
max = 12.44

# release 1.1.1's setup margin (+75.7 ps) kept within 2% of the period
[[goal]]
figure = "setup_slack_ns"
min = 0.055

# release 1.6: release 1.4's power (11.705 mW) plus 1%, rounded to 0.01 mW, which leaves room for
# a balanced tree's extra clock buffers
[[goal]]
figure = "power_mw"
max = 11.82

[files]
synth = "build/pum_asap7/synth/almere_pum.v"
def = "build/pum_asap7/flow/results/asap7/almere_pum/base/6_final.def"
gds = "build/pum_asap7/flow/results/asap7/almere_pum/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { KIT = "asap7", PUM_CLK_PERIOD_NS = "1.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { KIT = "asap7" }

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

# IR drop is judged from flip-chip bumps on a 25 um checkerboard, so that each rail's bumps
# stand 50 um apart, with 16 um pads over the M9 straps. Each point is an M9 strap of the
# bump's rail under its pad (flow/feed_points.py --bumps 25 --pad 16).
[power]
sources.VDD = [["M9", 9.345, 12.5], ["M9", 20.145, 12.5], ["M9", 30.945, 37.5], ["M9", 41.745, 37.5], ["M9", 63.345, 12.5], ["M9", 63.345, 62.5], ["M9", 84.945, 37.5], ["M9", 84.945, 87.5]]
sources.VSS = [["M9", 14.745, 37.5], ["M9", 36.345, 12.5], ["M9", 57.945, 37.5], ["M9", 57.945, 87.5], ["M9", 68.745, 37.5], ["M9", 68.745, 87.5], ["M9", 79.545, 12.5], ["M9", 79.545, 62.5], ["M9", 90.345, 12.5], ["M9", 90.345, 62.5]]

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
