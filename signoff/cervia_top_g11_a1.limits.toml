# cervia_top_g11_a1: release 1.2's top, a full mask set over four
# cervia_slice_g11 partitions, with the repair-budget interrupt and the top's
# spare cells placed by reach; every limit of the grade's top holds
kind = "block"
kit = "asap7"

# planned about 4,700 cells of its own; the ceiling is twice that
cells = 9400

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
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# capture buses from the pin-electronics neighbor
[[timing.port]]
name = "cap*"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 4.0

# pass/fail to the pattern generator
[[timing.port]]
name = "pf_*"
modes = ["func"]
output_ns = [0.0, 0.55]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 4.0

# fail-record stream, valid/ready
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 4.0

# AHB-Lite on hclk
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.8]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 4.0

# AHB-Lite reset, released synchronously to hclk
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.8]
driver = "BUFx4f_ASAP7_75t_R"

# the 2% static drop budget is shared: 1.0% top, 1.0% slice
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram7_256x32 = 3.0

# one beat per cycle on every channel, from the sustained workload
[[goal]]
figure = "bench_beats_per_kcycle"
min = 1000

# the outline of cervia_top
[[goal]]
figure = "die_area_um2"
max = 90500
