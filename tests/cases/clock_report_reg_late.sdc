# The functional constraints with 700 ps of source latency on the register clock,
# which puts every reg_clk flop over the insertion limit and leaves the core clock
# as it is; for the clock report's self-test

source constraints/btb_func.sdc
set_clock_latency -source 700 [get_clocks reg_clk]
