# Scanner floorplan: pins, from which the lanes take their places

source $::env(FLOW_LIB)/pins.tcl

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set middle [expr { $width / 2 }]

# Fill port, south edge
# Word i of the line (fill_data bits 32i+31 to 32i) enters over the stretch where
# lane i sits, words 0 to 15 from west to east. The middle 120 um belong to the
# slot select, the skid and the output register under the line port, so the lanes
# sit on either side of them. The line address and the handshake, which every lane
# reads, enter in that middle stretch.
set fill_half_gap 60
set word_span [expr { ($middle - $fill_half_gap) / 8.0 }]
for { set word 0 } { $word < 16 } { incr word } {
  set bits {}
  for { set bit 0 } { $bit < 32 } { incr bit } {
    lappend bits "fill_data\[[expr { 32 * $word + $bit }]\]"
  }
  if { $word < 8 } {
    set from [expr { $word * $word_span }]
  } else {
    set from [expr { $middle + $fill_half_gap + ($word - 8) * $word_span }]
  }
  place_pins_along $bits south $from [expr { $from + $word_span }] M5
}
set fill_control [concat fill_valid fill_ready [bus_bits fill_addr 42]]
place_pins_along $fill_control south [expr { $middle - 12 }] [expr { $middle + 12 }] M5

# Line port, middle of the north edge
# The finished line leaves opposite the page table in the top's south channel, with
# the top's controls, the clock and the test pins in the same stretch.
# The four cross-page lanes are interleaved bit by bit (bit b of lanes 0 to 3 side by
# side), because each lane picks its page from any of the four slots. Lane by lane,
# every slot's page bit ran to four pin groups 7 um apart, and global routing
# overflowed under those pins.
set cross_pins {}
for { set bit 0 } { $bit < 36 } { incr bit } {
  for { set lane 0 } { $lane < 4 } { incr lane } {
    lappend cross_pins "cross_page\[[expr { 36 * $lane + $bit }]\]"
  }
}
set line_pins [concat line_valid [bus_bits line_addr 42] [bus_bits slot_valid 4] \
  [bus_bits slot_class 12] [bus_bits slot_position 16] [bus_bits slot_offset 40] \
  [bus_bits slot_same_page 4] $cross_pins]
set control_pins [concat fill_stop flush line_hold rst_n scan_en clk test_mode \
  [bus_bits scan_in 2] [bus_bits scan_out 2]]
set pins [concat [lrange $line_pins 0 130] $control_pins [lrange $line_pins 131 end]]
set pin_pitch 0.192
set span [expr { [llength $pins] * $pin_pitch }]
place_pins_along $pins north [expr { $middle - $span / 2 }] [expr { $middle + $span / 2 }] M5
