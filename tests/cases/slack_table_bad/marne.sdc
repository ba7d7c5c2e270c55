# Top constraints with a clk_h setup uncertainty longer than the margin of every clk_h path,
# for the slack table's failing case

source constraints/marne.sdc
set_clock_uncertainty -setup 900 [get_clocks clk_h]
