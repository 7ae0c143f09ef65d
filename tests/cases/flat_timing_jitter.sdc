# the functional constraints with 600 ps of clock uncertainty on clk, more
# than any setup or hold margin of the design
source constraints/cervia_top_func.sdc
set_clock_uncertainty -setup 600 [get_clocks clk]
set_clock_uncertainty -hold 600 [get_clocks clk]
