include = "signoff/cervia_slice.limits.toml"
design = "designs/cervia_slice.json"

[files]
synth = "build/cervia_slice/synth/cervia_slice.v"
def = "build/cervia_slice/6_route.def"
gds = "build/cervia_slice/cervia_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/cervia_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cervia_slice_shift.sdc"]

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

# scan chains, 40% of the clock outside as for the other north ports
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx4f_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4]
load_ff = 4.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4f_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains after placement"
