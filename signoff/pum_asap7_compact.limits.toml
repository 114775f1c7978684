kind = "block"
kit = "asap7"
cells = 44000                       # twice the trial synthesis count of 21,864

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# tower stream
[[timing.port]]
name = "tower_in_*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "tower_out_*"
modes = ["func"]
output_ns = [0.0, 0.5]

# register interface
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

# every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# sustained workload of back-to-back events
[[goal]]
figure = "bench_latency_cycles"
max = 16

[[goal]]
figure = "bench_cycles_per_ring"
max = 1.0

# outline of the compact derivative: the box that its chip gives the block
[[goal]]
figure = "die_area_um2"
max = 8400
