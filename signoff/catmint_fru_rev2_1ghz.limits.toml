# Catmint-FRU sign-off limits for the repaired design in the 1 GHz speed grade: the block's limits with core_clk at 1.000 ns in func
kind = "block"
kit = "asap7"

# The statement of work plans about 50,000 cells; the first synthesis gave 85,732 and the frozen
# RTL 87,763 (the planned size is corrected to about 88,000). size holds synthesis to 1.5 times
# this setting, 150,000.
cells = 100000

[limits]
ir_drop_pct = 3.0

# signals on M1 to M7, M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the drop analysis: 3 mW for each 256-word SRAM, 1.5 mW for each 64-word SRAM
[power]
macro_mw.fakeram7_256x256 = 3.0
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 1.5

# functional clocks at SS, core_clk at 1 GHz; hold uncertainty 8 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.250]

# scan shift at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.250]

# ingress, west edge, on core_clk
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# egress, east edge, on core_clk
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# register ring, south edge, on ring_clk
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]

# sustained rates from the workload run: one fragment per two cycles, one payload beat per cycle
[[goal]]
figure = "bench_cycles_per_kilofragment"
max = 2000

[[goal]]
figure = "bench_cycles_per_kilobeat"
max = 1000

# the released outline, 132.84 x 531.36 um, so that the grade drops into the same place
[[goal]]
figure = "die_area_um2"
min = 70580
max = 70590
