# The functional constraints with 700 ps of source latency on the core clock, which
# puts every flop over the insertion limit; for the clock report's self-test

source constraints/btb_func.sdc
set_clock_latency -source 700 [get_clocks clk]
