# Lampeter-LRO coalescing tile: the specification's limits for the top level.
kind = "block"
kit = "asap7"
cells = 30000                  # twice the top's own estimate of 15,000; slices are counted at their level

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop; each slice has the other 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks: functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

# clocks: scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets, functional mode
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "buf_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.10]
output_ns = [0.0, 1.10]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# sustained throughput, from the top-level testbench's workload run
[[goal]]
figure = "bench_line_rate_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_min_size_segments_per_kcycle"
min = 500

[[goal]]
figure = "bench_single_slice_segments_per_kcycle"
min = 125

# outline at RTL freeze: bounding box of the L, 492.48 x 668.26 um
[[goal]]
figure = "die_area_um2"
max = 329105
