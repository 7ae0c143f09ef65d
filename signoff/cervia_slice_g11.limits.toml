# cervia_slice_g11: the channel slice of the 1.1 GHz speed grade, built from
# the same RTL, closed with stepping B's margins, and pin- and
# footprint-compatible with cervia_slice
kind = "block"
kit = "asap7"

# planned about 26,000 cells; the ceiling is twice that
cells = 52000

# stepping B's data transition limit and hold uncertainty hold for every
# layout made after its aging review
[timing]
max_slew_ns = 0.09
max_delay_ns = 0.909

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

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

# the outline of cervia_slice, so that the grade drops into the same top floorplan
[[goal]]
figure = "die_area_um2"
min = 14800
max = 15700
