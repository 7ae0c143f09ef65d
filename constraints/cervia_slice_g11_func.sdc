create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_max_transition -clock_path 60 [get_clocks clk]

# functional mode holds scan shift and test mode off
set_case_analysis 0 [get_ports {scan_en test_mode}]

set_max_transition 90 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the sram views are typical only, so they carry 10% in place of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# capture bus, wired straight to the top's pins, which keep 400 ps outside
set capture_inputs [get_ports {cap_valid cap_actual* cap_expect* cap_mask* cap_tag*}]
set_input_delay {*}$clk_outside -max 400 $capture_inputs
set_input_delay {*}$clk_outside -min 0 $capture_inputs

# north ports, registered in the top as well, which takes 40% of the cycle
set north_inputs [get_ports {rst_n rec_credit cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$clk_outside -max 400 $north_inputs
set_input_delay {*}$clk_outside -min 0 $north_inputs

set north_outputs [get_ports {pf_valid pf_fail rec_valid rec_data* cfg_ack cfg_err cfg_rdata*}]
set_output_delay {*}$clk_outside -max 400 $north_outputs
set_output_delay {*}$clk_outside -min 0 $north_outputs

# Scan chains pass through the top from pin to pin, where 400 ps stay
# outside, and the top's wire between the pins takes up to 100 ps more
set_input_delay {*}$clk_outside -max 500 [get_ports scan_in*]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$clk_outside -max 500 [get_ports scan_out*]
set_output_delay {*}$clk_outside -min 0 [get_ports scan_out*]
