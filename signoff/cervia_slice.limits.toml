# cervia_slice: one channel slice, hardened and placed four times under cervia_top
kind = "block"
kit = "asap7"

# planned about 26,000 cells; the ceiling is twice that
cells = 52000

[timing]
max_slew_ns = 0.12
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.030]

# the 2% static drop budget is shared: 1.0% slice, 1.0% top
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_128x64 = 3.0

# one beat per cycle on every channel, from the sustained workload
[[goal]]
figure = "bench_beats_per_kcycle"
min = 1000

# outline fixed at RTL freeze: the frozen netlist and macros at 52% of the
# core, about 1.5:1, no wider than the macro tier needs
[[goal]]
figure = "die_area_um2"
min = 14800
max = 15700
