# Lampeter-LRO reassembly slice: the specification's limits for the partition.
kind = "block"
kit = "asap7"
cells = 52000                  # twice the slice's estimate of 26,000

[limits]
ir_drop_pct = 1.0              # the slice's share of the 3% static drop; the top has the other 2%

[routing]
top_layer = "M6"               # the top routes over the slices on M7
top_supply_layer = "M6"        # M8 and M9 belong to the top's grid

[power]
macro_mw = { fakeram_256x128 = 6.0, fakeram7_64x256 = 4.0, fakeregfile_64x64 = 3.0 }

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline at RTL freeze: 115.074 x 247.860 um, sized for 54% utilization
[[goal]]
figure = "die_area_um2"
max = 28523
