# Uganda-BTB bank partition, functional mode (ps, fF)
#
# Port budgets are the top's share of each path, counted from the mean clock
# arrival. One budget serves all four placements of the bank, so each is taken at
# the worst of them. Every data input is registered a buffer away from its pin and
# every output comes from a flop, so the bank needs little time at its edge and the
# top gets the rest of the 1176 ps cycle (less 35 ps of uncertainty).
#
#   ports                          delay       bank keeps  reason
#   insert_*, sweep                in  900 ps  241 ps      insert register at the end of T3 and the insert bus along
#                                                          the south channel; pin, buffer, hold buffers, B4 setup
#   lookup_*                       in  900 ps  241 ps      E0 register at the west edge, broadcast along the north
#                                                          channel (bank 3 is about 350 um away); pin to E1
#   result_*                       out 980 ps  161 ps      E4 in the top (OR of four banks, 32:1 page read, target
#                                                          assembly, prediction register at the east edge, longest
#                                                          from bank 0); E3 clock-to-output and pin buffer
#   rst_n                          in  400 ps  741 ps      top reset flop and its spread to five partitions; the
#                                                          bank's own reset tree to every flop
#   scan_in                        in  700 ps  441 ps      400 ps outside the top plus 300 ps of top wiring
#   scan_out                       out 700 ps  441 ps      the same in the other direction; the chains shift
#                                                          in shift mode, and here they are only kept timed
#   clk, scan_en, test_mode                                clock, and test pins held by case analysis
#
# Minimum delays are the top's earliest arrival at the pin on the final layout, at
# FF and in the earliest of the four placements, less 10 ps, in steps of 5 ps. The
# 10 ps cover the 6 ps by which flat hold has read worse than the top's views
# (flow/lib/eco_guards.tcl) and the rounding. A group whose earliest arrival is
# within 10 ps of the clock keeps 0, and the top holds it there.
#
#   ports                          earliest    min delay
#   insert_*, sweep                41.7 ps     30 ps
#   lookup_*                        6.7 ps      0
#   rst_n                          42.8 ps     30 ps
#   scan_in                        71.5 ps     60 ps
#   result_*, scan_out             outputs     0
#
# The top's flow holds these minimums through the bank's fast budget view, and
# check-bank-budgets measures them on the flat layout. With 141 ps inside, two hold
# buffers at the port registers broke setup at SS, so the inputs keep 241 ps.

# clocks
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test pins
# Sign-off holds the test pins low here. The implementation flow reads this file
# without SIGNOFF_MODE and leaves them free, so that scan paths get hold repair too.
if {[info exists ::SIGNOFF_MODE]} {
    # scan enable is low in functional operation
    set_case_analysis 0 [get_ports scan_en]
    # test mode is low in functional operation, which leaves the clock gates to their enables
    set_case_analysis 0 [get_ports test_mode]
}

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

# insert, south edge
set insert [get_ports {insert_valid sweep insert_set[*] insert_tag[*] insert_slot_valid[*] insert_same_page[*] insert_slots[*]}]
set_input_delay {*}$core -max 900 $insert
set_input_delay {*}$core -min 30 $insert

# lookup, north edge
set lookup [get_ports {lookup_valid lookup_tag[*] lookup_set[*] lookup_word[*]}]
set_input_delay {*}$core -max 900 $lookup
set_input_delay {*}$core -min 0 $lookup

# result, south edge
set result [get_ports {result_hit result_same_page result_slot[*]}]
set_output_delay {*}$core -max 980 $result
set_output_delay {*}$core -min 0 $result

# reset from the top
set_input_delay {*}$core -max 400 [get_ports rst_n]
set_input_delay {*}$core -min 30 [get_ports rst_n]

# scan chains
# The chains only shift in shift mode, at 10 ns. Here they get the top's 400 ps plus
# 300 ps of top wiring, so that no pin is left untimed and the flow repairs hold.
set_input_delay {*}$core -max 700 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 60 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 700 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
