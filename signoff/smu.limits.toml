# HAZELNUT-SMU synchronization unit, the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size: the estimate was about 30,000 cells; trial synthesis at four banks gave 65,868 logic cells,
# so the planned size is about 66,000, and this setting with its 1.5 size bar allows 90,000
cells = 60000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.14

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.14
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# core ports, functional mode
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["rsp_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["wak_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["bist_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
optional = true
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.6]

# ring ports
[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# scan shift at 25 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# throughput and latency
[[goal]]
figure = "bench_ops_per_cycle"
min = 3.99

[[goal]]
figure = "bench_atomic_latency_cycles"
max = 8

[[goal]]
figure = "bench_wakeup_latency_cycles"
max = 10

# outline at the 50% starting utilization, aspect 1.6:1, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 4568206
