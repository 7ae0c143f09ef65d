include = "signoff/cervia_slice_g11.limits.toml"
design = "designs/cervia_slice_g11.json"

[files]
synth = "build/g11/cervia_slice/synth/cervia_slice.v"
def = "build/g11/cervia_slice/6_route.def"
gds = "build/g11/cervia_slice/cervia_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/cervia_slice_g11_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cervia_slice_g11_shift.sdc"]

# the slice keeps 60% of the cycle for its side of each north port, and the
# capture pins keep the 0.4 ns of the top's pins, to which they are wired straight
[[timing.port]]
name = "cap_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.4]
driver = "BUFx4f_ASAP7_75t_R"

[[timing.port]]
name = "pf_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.4]
load_ff = 4.0

[[timing.port]]
name = "rec_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cfg_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.4]
driver = "BUFx4f_ASAP7_75t_R"

# scan chains pass through the top from pin to pin: the top's budget outside
# its pins, and up to 0.1 ns (0.5 ns in shift) for the top's wire
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4f_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]
load_ff = 4.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.5]
driver = "BUFx4f_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.5]
load_ff = 4.0

[[timing.port]]
name = "clk"
driver = "BUFx4f_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx4f_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx4f_ASAP7_75t_R"

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

# the top's memories, which the bench around the slice needs
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

# the slice's own bench, for its ports, which the top registers and masks
[[extra_bench]]
top = "cervia_slice_tb"
files = ["tb/cervia_slice_tb.sv"]
plusargs = ["+seed=1"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains after placement"

# reserved record fields and the channel field, which the top fills in
[[allow]]
what = "constant_output"
names = ["rec_data[17]", "rec_data[18]", "rec_data[19]", "rec_data[20]", "rec_data[21]", "rec_data[22]", "rec_data[23]", "rec_data[24]", "rec_data[25]", "rec_data[26]", "rec_data[27]", "rec_data[28]", "rec_data[29]", "rec_data[30]", "rec_data[31]", "rec_data[48]", "rec_data[49]", "rec_data[50]", "rec_data[51]", "rec_data[52]", "rec_data[53]", "rec_data[54]", "rec_data[55]", "rec_data[56]", "rec_data[57]", "rec_data[58]", "rec_data[59]", "rec_data[60]", "rec_data[61]", "rec_data[62]", "rec_data[63]"]
reason = "the fail-record format leaves bits 31:17 and 61:48 zero, and the channel in bits 63:62 is added by the top"
