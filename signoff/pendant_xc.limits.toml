# Pendant-XC slice: the specification's limits
kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram7_64x256 = 5.0

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets by mode
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads in every mode
[[timing.port]]
name = ["out_*"]
load_ff = 15.0

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Bench figures of the workload run
[[goal]]
figure = "bench_throughput_gbps"
min = 1024

[[goal]]
figure = "bench_frame_latency_max_cycles"
max = 75

[[goal]]
figure = "bench_frame_latency_spread_cycles"
max = 0

# Outline at the specification's 46% starting utilization, about 2:1
# (251.856 x 127.44 um die at RTL freeze)
[[goal]]
figure = "die_area_um2"
max = 32100
