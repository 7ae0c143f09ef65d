include = "signoff/cervia_top_g11.limits.toml"
design = "designs/cervia_top_g11.json"

# the grade's slice views, which -D slice_views=DIR can point elsewhere
[vars]
slice_views = "build/g11/cervia_slice"

[files]
synth = "build/g11/cervia_top/synth/cervia_top.v"
def = "build/g11/cervia_top/7_close.def"
gds = "build/g11/cervia_top/cervia_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/cervia_top_g11_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cervia_top_g11_shift.sdc"]

# shift mode keeps the functional budgets against its 10 ns clocks
[[timing.port]]
name = "cap*"
modes = ["shift"]
input_ns = [0.0, 0.4]
driver = "BUFx4f_ASAP7_75t_R"

[[timing.port]]
name = "pf_*"
modes = ["shift"]
output_ns = [0.0, 0.55]
load_ff = 4.0

[[timing.port]]
name = "rec_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 1.8]
load_ff = 4.0

# scan chains, 40% of the clock outside as for the slices' north ports
[[timing.port]]
name = "scan_in[19]"
modes = ["func"]
input_ns = [0.0, 1.6]
driver = "BUFx4f_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[19]"
modes = ["func"]
output_ns = [0.0, 1.6]
load_ff = 4.0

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
name = "hclk"
driver = "BUFx4f_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx4f_ASAP7_75t_R"

# hresetn keeps the ahb-lite input budget against shift mode's 10 ns clocks
[[timing.port]]
name = "hresetn"
modes = ["shift"]
input_ns = [0.0, 1.8]
driver = "BUFx4f_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx4f_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx4f_ASAP7_75t_R"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name = "cervia_slice"
lef = "$slice_views/cervia_slice.lef"
gds = "$slice_views/cervia_slice.gds"
lib = { slow = "$slice_views/cervia_slice_slow.lib", typical = "$slice_views/cervia_slice_typical.lib", fast = "$slice_views/cervia_slice_fast.lib" }

# the bridge's hresetn cases that the design's twelve runs leave out
[[extra_bench]]
top = "cervia_tb"
files = ["tb/cervia_tb.sv"]
plusargs = ["+test=bridge_double_run", "+test=bridge_cut_write"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asserted asynchronously and released through the reset synchronizers of the clk and hclk domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.request", "u_cfg_bridge.acknowledge", "u_cfg_bridge.armed", "u_cfg_bridge.drain", "u_cfg_bridge.drained"]
reason = "four-phase request and acknowledge of the configuration bridge, the clk side's flag that it has seen the request low, and the four-phase flush of a request withdrawn by the bridge reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.g_domain[0].second"]
reason = "the clk domain's synchronized reset, which the hclk side sees as well as rst_n until the clk domain has left reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_top_regs.irq"]
reason = "level interrupt from the clk registers to the hclk output"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.request_address", "u_cfg_bridge.request_write", "u_cfg_bridge.request_wdata"]
reason = "request words, held while the request is high and until the clk side has answered the flush of a withdrawn request, and taken when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.answer_error", "u_cfg_bridge.answer_data"]
reason = "answer words, held while the acknowledge is high and taken when the synchronized acknowledge is seen"

# AHB-Lite attributes that a slave without bursts or protection may ignore
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "the slave takes every burst beat as a single transfer and has no protected or locked resources, as AHB-Lite allows; HTRANS[0] only tells SEQ from NONSEQ and BUSY from IDLE, and the slave decodes a transfer from HTRANS[1] alone"
