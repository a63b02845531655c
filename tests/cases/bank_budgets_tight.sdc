# The bank's functional constraints with 100 ps outside for the lookup inputs,
# which no placement leaves the top; for the bank budget check's self-test

source constraints/btb_bank_func.sdc
set_input_delay {*}$core -max 100 $lookup
