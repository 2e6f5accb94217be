# Functional constraints with two nanoseconds of setup uncertainty on the core clock, which no
# layout of the block can meet
source constraints/rke_func.sdc
set_clock_uncertainty -setup 2000 [get_clocks clk]
