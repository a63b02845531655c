# Uganda-BTB scanner partition, functional mode (ps, fF)
#
# Port budgets are the top's share of each path, counted from the mean clock
# arrival. The fill port is wired straight through the top, so its budgets are the
# top's port budgets plus the top's port buffer and the few microns from the south
# edge. The other ports meet top flops and T3 logic in the south channel.
#
#   ports                          delay       scanner keeps  reason
#   fill_valid, fill_addr,         in  680 ps  461 ps         640 ps outside the top plus 40 ps for its port
#     fill_data                                               buffer, which sits at the pin straight under the
#                                                             scanner's; pin to S0 and its clock gates
#   fill_ready                     out 700 ps  441 ps         the same in the other direction
#   fill_stop, flush, line_hold    in  300 ps  841 ps         top flops just north of the scanner; the hold and
#                                                             flush fan out over the whole pipeline
#   line_valid, line_addr, slot_*, out 980 ps  161 ps         T3 in the top (skid select, page-table compare and
#     cross_page                                              allocate, insert bus to the bank's B4 register);
#                                                             S2 clock-to-output and pin buffer
#   rst_n                          in  400 ps  741 ps         top reset flop and its spread to five partitions;
#                                                             the scanner's own reset tree
#   scan_in                        in  700 ps  441 ps         400 ps outside the top plus 300 ps of top wiring
#   scan_out                       out 700 ps  441 ps         the same in the other direction; the chains shift
#                                                             in shift mode, and here they are only kept timed
#   clk, scan_en, test_mode                                   clock, and test pins held by case analysis
#
# Minimum delays are the top's earliest arrival at the pin on the final layout, at
# FF, less 10 ps, in steps of 5 ps, as for the bank. The line outputs feed T3 paths
# in the top that need them held for 30.3 ps after the mean clock arrival, 22.3 ps
# past the hold uncertainty, while the scanner holds them for 53.8 ps. Their minimum
# of -35 ps writes that down with about 12 ps each way.
#
# The scanner owns the fill port's hold. With a minimum of 0 the top repaired every
# fill pin to its 20 ps margin, took 1,740 hold buffers into its fill paths in the
# south channel and lost 38 ps of setup at the global route (runs/28). The scanner's
# fast budget view now lowers the fill pins' hold by the top's margin, so that the
# top holds the minimum and adds no margin of its own, and the scanner repairs the
# fill paths against the minimum with its own 8 ps. The minimum follows the rule
# above from the earliest arrival of runs/29, -1.9 ps, and also covers the top's
# estimate at the clock stage (6.6 ps before the mean on runs/26).
#
#   ports                          earliest    min delay
#   fill_valid, fill_addr,         -1.9 ps     -15 ps
#     fill_data
#   fill_stop, flush, line_hold    59.6 ps     45 ps
#   rst_n                          68.6 ps     55 ps
#   scan_in                        47.8 ps     35 ps
#   line_valid, line_addr, slot_*,  out        -35 ps
#     cross_page
#   fill_ready, scan_out            out         0
#
# The top's flow holds the input minimums through the scanner's fast budget view,
# and check-bank-budgets measures all of them on the flat layout.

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

# clock reference
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# fill port, south edge
set fill [get_ports {fill_valid fill_addr[*] fill_data[*]}]
set_input_delay {*}$core -max 680 $fill
set_input_delay {*}$core -min -15 $fill
set_output_delay {*}$core -max 700 [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]

# controls from the top
set control [get_ports {fill_stop flush line_hold}]
set_input_delay {*}$core -max 300 $control
set_input_delay {*}$core -min 45 $control

# line to T3, north edge
set line [get_ports {line_valid line_addr[*] slot_valid[*] slot_class[*] slot_position[*] slot_offset[*] slot_same_page[*] cross_page[*]}]
set_output_delay {*}$core -max 980 $line
set_output_delay {*}$core -min -35 $line

# reset from the top
set_input_delay {*}$core -max 400 [get_ports rst_n]
set_input_delay {*}$core -min 55 [get_ports rst_n]

# scan chains
# The chains only shift in shift mode, at 10 ns. Here they get the top's 400 ps plus
# 300 ps of top wiring, so that no pin is left untimed and the flow repairs hold.
set_input_delay {*}$core -max 700 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 35 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 700 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
