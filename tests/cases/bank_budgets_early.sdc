# The bank's functional constraints with a minimum of 200 ps outside for the insert
# inputs, which no placement gives; for the bank budget check's self-test of hold

source constraints/btb_bank_func.sdc
set_input_delay {*}$core -min 200 $insert
