create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_max_transition -clock_path 60 [get_clocks clk]

create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]
set_max_transition -clock_path 60 [get_clocks hclk]

# hclk comes from the fabric with no phase relation to clk. Every path between
# the two passes a synchronizer or the bridge's held words and keeps the delay
# bound set below, which a plain -asynchronous group would drop.
set_clock_groups -asynchronous -allow_paths -group [get_clocks clk] -group [get_clocks hclk]

# shift mode selects the scan input of every flop and opens the clock gates
set_case_analysis 1 [get_ports {scan_en test_mode}]

set_max_transition 90 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the sram views are typical only, so they carry 10% in place of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]

set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# clk: capture buses
set capture_inputs [get_ports {cap*_valid cap*_actual* cap*_expect* cap*_mask* cap*_tag*}]
set_input_delay {*}$clk_outside -max 400 $capture_inputs
set_input_delay {*}$clk_outside -min 0 $capture_inputs

# clk: pass/fail
set_output_delay {*}$clk_outside -max 550 [get_ports {pf_valid pf_fail}]
set_output_delay {*}$clk_outside -min 0 [get_ports {pf_valid pf_fail}]

# clk: fail-record stream
set_input_delay {*}$clk_outside -max 450 [get_ports rec_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports rec_ready]
set_output_delay {*}$clk_outside -max 450 [get_ports {rec_valid rec_data*}]
set_output_delay {*}$clk_outside -min 0 [get_ports {rec_valid rec_data*}]

# clk: scan chains 0 to 18
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set bit 0} {$bit < 19} {incr bit} {
  lappend clk_scan_inputs [get_ports "scan_in\[$bit\]"]
  lappend clk_scan_outputs [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$clk_outside -max 4000 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 4000 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs

# hclk: ahb-lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hwdata* ahb_hready}]
set_input_delay {*}$hclk_outside -max 1800 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs

set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp irq}]
set_output_delay {*}$hclk_outside -max 1800 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# hresetn is released synchronously to hclk and resets the ahb slave directly
set_input_delay {*}$hclk_outside -max 1800 [get_ports hresetn]
set_input_delay {*}$hclk_outside -min 0 [get_ports hresetn]
# hresetn also sets and clears the bridge's reset synchronizer asynchronously.
# A release inside the removal window is resolved by its two stages, so those
# pins keep the recovery bound of the input delay and no removal check.
set_false_path -hold -from [get_ports hresetn] \
  -to [get_pins {u_reset_sync.g_domain\[1\].u_first/SETN u_reset_sync.g_domain\[1\].u_second/RESETN}]

# hclk: scan chain 19
set_input_delay {*}$hclk_outside -max 4000 [get_ports {scan_in[19]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$hclk_outside -max 4000 [get_ports {scan_out[19]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[19]}]

# rst_n
# rst_n is asserted asynchronously and reaches only the reset synchronizers
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
# the synchronizers take the release of rst_n on their own clock
set_false_path -hold -from [get_ports rst_n]

# crossings between clk and hclk
# the answer words and the acknowledge stay stable until hclk has taken them,
# so one clk period bounds the skew between their bits
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# likewise for the request words and the request, held until clk has taken them
set_max_delay 909 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# unrelated clocks have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# unrelated clocks have no hold relation
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
