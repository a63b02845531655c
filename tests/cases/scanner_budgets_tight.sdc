# The scanner's functional constraints with 100 ps outside for the fill inputs,
# which no placement leaves the top; for the budget check's self-test

source constraints/btb_scanner_func.sdc
set_input_delay {*}$core -max 100 $fill
