# The functional constraints with a setup uncertainty longer than the core clock's
# period, which no path can meet; for the flat timing check's self-test

source constraints/btb_func.sdc
set_clock_uncertainty -setup 1200 [get_clocks clk]
