# The functional constraints with 3 ns more setup uncertainty on clk, which no layout meets
source constraints/rsd_top.func.sdc
set_clock_uncertainty -setup 3.25 [get_clocks clk]
