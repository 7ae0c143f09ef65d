source constraints/cervia_top_func.sdc

# the aging review of stepping b raises the hold uncertainty from 5 to 10 ps
set_clock_uncertainty -hold 10 [get_clocks {clk hclk}]

# the aging review of stepping b lowers the data transition limit from 120 to
# 90 ps, and the clock paths keep their 60 ps
set_max_transition 90 [current_design]
