kind = "block"
kit = "ihp-sg13g2"
cells = 46000                       # twice the trial synthesis count of 23,006

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.024                   # 166 MHz
uncertainty_ns = [0.05, 0.18]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.18]

# scan shift
[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.18]

# tower stream
[[timing.port]]
name = "tower_in_*"
modes = ["func"]
input_ns = [0.0, 2.4]

[[timing.port]]
name = "tower_out_*"
modes = ["func"]
output_ns = [0.0, 3.0]

# register interface
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

# every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# sustained workload of back-to-back events
[[goal]]
figure = "bench_latency_cycles"
max = 16

[[goal]]
figure = "bench_cycles_per_ring"
max = 1.0

# outline fixed at RTL freeze: box side 1,209.60 um, L at 52% of its rows
[[goal]]
figure = "die_area_um2"
max = 1463133
