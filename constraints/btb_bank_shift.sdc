# Uganda-BTB bank partition, scan shift mode (ps, fF)
#
# The functional ports keep their functional budgets, which are easy at 10 ns. The
# chains run straight from the top's scan ports (2 ns outside the top), so the top
# gets 1 ns more for its wiring and hold buffers.
#
#   ports                          delay       bank keeps  reason
#   scan_in                        in  3000 ps 6965 ps     2 ns at the tester plus 1 ns of top wiring
#   scan_out                       out 3000 ps 6965 ps     the same in the other direction
#   insert_*, sweep, lookup_*      in  900 ps              as in functional mode, and so are the
#                                                          minimum delays (scan_in 60 ps, insert 30 ps)
#   result_*                       out 980 ps              as in functional mode
#   rst_n, scan_en, test_mode                              held by case analysis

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
# The SRAM has a typical view only, so its delays get 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# clock reference
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# scan chains
set_input_delay {*}$core -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 60 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# functional ports
set insert [get_ports {insert_valid sweep insert_set[*] insert_tag[*] insert_slot_valid[*] insert_same_page[*] insert_slots[*]}]
set_input_delay {*}$core -max 900 $insert
set_input_delay {*}$core -min 30 $insert
set lookup [get_ports {lookup_valid lookup_tag[*] lookup_set[*] lookup_word[*]}]
set_input_delay {*}$core -max 900 $lookup
set_input_delay {*}$core -min 0 $lookup
set result [get_ports {result_hit result_same_page result_slot[*]}]
set_output_delay {*}$core -max 980 $result
set_output_delay {*}$core -min 0 $result
