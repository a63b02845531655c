# Uganda-BTB scanner partition, scan shift mode (ps, fF)
#
# The functional ports keep their functional budgets, which are easy at 10 ns. The
# chains run straight from the top's scan ports (2 ns outside the top), so the top
# gets 1 ns more for its wiring and hold buffers. The fill port is wired straight
# through the top, whose shift constraints give it the tester's 2 ns, so it keeps
# the top's functional share on top of those.
#
#   ports                          delay       scanner keeps  reason
#   scan_in                        in  3000 ps 6965 ps        2 ns at the tester plus 1 ns of top wiring
#   scan_out                       out 3000 ps 6965 ps        the same in the other direction
#   fill_valid, fill_addr,         in  2040 ps 7925 ps        2 ns at the tester plus the top's 40 ps
#     fill_data
#   fill_ready                     out 2060 ps 7905 ps        2 ns at the tester plus the top's 60 ps
#   fill_stop, flush, line_hold    in  300 ps                 as in functional mode
#   line_valid, line_addr, slot_*, out 980 ps                 as in functional mode
#     cross_page
#   rst_n, scan_en, test_mode                                 held by case analysis
#
# The minimum delays are the functional ones (scan_in 35 ps, fill -15 ps).

# clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test pins
# scan enable is high while the chains shift
set_case_analysis 1 [get_ports scan_en]
# test mode is high in shift, which opens every clock gate
set_case_analysis 1 [get_ports test_mode]
# The top holds the reset released while the chains shift. Shift data flows through
# the scan inputs alone, so no reset value is captured in this mode.
set_case_analysis 1 [get_ports rst_n]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# clock reference
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# scan chains
set_input_delay {*}$core -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 35 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# functional ports
set fill [get_ports {fill_valid fill_addr[*] fill_data[*]}]
set_input_delay {*}$core -max 2040 $fill
set_input_delay {*}$core -min -15 $fill
set_output_delay {*}$core -max 2060 [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]
set control [get_ports {fill_stop flush line_hold}]
set_input_delay {*}$core -max 300 $control
set_input_delay {*}$core -min 45 $control
set line [get_ports {line_valid line_addr[*] slot_valid[*] slot_class[*] slot_position[*] slot_offset[*] slot_same_page[*] cross_page[*]}]
set_output_delay {*}$core -max 980 $line
set_output_delay {*}$core -min -35 $line
