# rwc_top: the specification's limits for the top level

kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64 = 1.5
fakeram7_128x64 = 1.5

# clocks by mode

[[timing.clock]]
name = ["fab_clk"]
modes = ["full", "half"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["lnk_full*"]
modes = ["full"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["lnk_half*"]
modes = ["half"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# host-link channels, north

[[timing.port]]
name = ["ch*"]
modes = ["full"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["ch*"]
modes = ["half"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

# fabric port to the router, south

[[timing.port]]
name = ["rtr_*"]
modes = ["full", "half"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.55]

# every port in scan shift

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# drivers and loads

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput and read-hit latency, printed by the testbench

[[goal]]
figure = "bench_read_gbps"
min = 128.0

[[goal]]
figure = "bench_hit_full_ns"
max = 18.0

[[goal]]
figure = "bench_hit_half_ns"
max = 26.0
