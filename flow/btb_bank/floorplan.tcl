# Bank floorplan: SRAMs, keep-outs and pins

source $::env(FLOW_LIB)/pins.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set core [$block getCoreArea]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_east [ord::dbu_to_microns [$core xMax]]
set core_north [ord::dbu_to_microns [$core yMax]]

# SRAMs in way order
set rams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x128" } {
    lappend rams $inst
  }
}
set rams [lsort -dictionary -command {apply {{a b} {
  string compare -nocase [$a getName] [$b getName]
}}} $rams]
if { [llength $rams] != 4 } {
  error "expected four fakeram_256x128 in the bank, found [llength $rams]"
}

# Ways 0 and 1 are stacked on the west edge, mirrored so that their pins face east,
# and ways 2 and 3 on the east edge with their pins facing west. Both stacks are
# flush with the core's north edge, which lies two rows inside the die so that the
# M5 straps end short of the M5 pins. Their y positions stay on the M4 pitch, which
# puts their M4 pins on tracks.
set master [[lindex $rams 0] getMaster]
set ram_width [ord::dbu_to_microns [$master getWidth]]
set ram_height [ord::dbu_to_microns [$master getHeight]]
set pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M4] getPitch]]
set upper_y [expr { floor(($core_north - $ram_height) / $pitch) * $pitch }]

# The lowest rd_out pin of the upper SRAM lies 48 nm above its edge, closer than
# the 72 nm that M4 needs to the lower SRAM's wide M4 blockage, so the stacks are
# kept two M4 tracks apart.
set lower_y [expr { $upper_y - $ram_height - 2 * $pitch }]
set east_x [expr { $core_east - $ram_width }]

lassign $rams way0 way1 way2 way3
place_macro -macro_name [$way0 getName] -location [list $core_west $upper_y] -orientation MY
place_macro -macro_name [$way1 getName] -location [list $core_west $lower_y] -orientation MY
place_macro -macro_name [$way2 getName] -location [list $east_x $upper_y] -orientation R0
place_macro -macro_name [$way3 getName] -location [list $east_x $lower_y] -orientation R0

# Pins
# Lookup enters on the north edge between the two stacks, where the E1 register
# sits. Insert, result, clock, reset and test pins are on the south edge, the insert
# bus to the west of the clock and the result to the east.
set channel_west [expr { $core_west + $ram_width + 2 }]
set channel_east [expr { $east_x - 2 }]
set lookup_pins [concat lookup_valid [bus_bits lookup_set 8] [bus_bits lookup_word 4] \
  [bus_bits lookup_tag 32]]
place_pins_along $lookup_pins north $channel_west $channel_east M5

set middle [expr { $die_width / 2 }]
set insert_pins [concat insert_valid sweep [bus_bits insert_set 8] [bus_bits insert_tag 32] \
  [bus_bits insert_slot_valid 4] [bus_bits insert_same_page 4] [bus_bits insert_slots 88]]
place_pins_along $insert_pins south 2 [expr { $middle - 4 }] M5

set control_pins [list rst_n scan_en clk test_mode]
place_pins_along $control_pins south [expr { $middle - 4 }] [expr { $middle + 4 }] M5

set result_pins [concat result_hit result_same_page [bus_bits result_slot 22] \
  [bus_bits scan_in 3] [bus_bits scan_out 3]]
place_pins_along $result_pins south [expr { $middle + 4 }] [expr { $die_width - 2 }] M5
