# Plain bank constraints with the sign-off helper's source line left in

# clocks
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# built clock tree
set_propagated_clock [all_clocks]

# clock reference
source /opt/signoff/sdc.tcl

# lookup, north edge
set_input_delay -clock clk -max 1150.92 [get_ports {lookup_valid lookup_tag[*] lookup_set[*] lookup_word[*]}]
set_input_delay -clock clk -min 214.56 [get_ports {lookup_valid lookup_tag[*] lookup_set[*] lookup_word[*]}]
