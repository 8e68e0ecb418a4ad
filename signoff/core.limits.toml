# core partition: the specification's targets
kind = "block"
kit = "ihp-sg13g2"
cells = 102000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.8125

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# fetch link and redirects, north edge
[[timing.port]]
name = "fetch_*"
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "redirect_*"
modes = ["func"]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 10

# bus link, south edge
[[timing.port]]
name = "bus_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

# register ring, west edge: half of the ring clock period
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10

# sustained workload and load-hit latency, printed by the testbench
[[goal]]
figure = "bench_ipc"
min = 1.3

[[goal]]
figure = "bench_load_hit_cycles"
max = 4

# outline frozen at RTL freeze: 62% starting utilization at 4:1
[[goal]]
figure = "die_area_um2"
max = 5400000
