# Extents of the top's south and north channels, from its placed partitions

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

set scanner_top ""
set banks_low ""
set banks_high ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if { $master == "btb_scanner" } {
    set scanner_top [$box yMax]
  } elseif { $master == "btb_bank" } {
    if { $banks_low == "" || [$box yMin] < $banks_low } {
      set banks_low [$box yMin]
    }
    if { $banks_high == "" || [$box yMax] > $banks_high } {
      set banks_high [$box yMax]
    }
  }
}
if { $scanner_top == "" || $banks_low == "" } {
  puts "channel_extents.tcl: $::env(CHECK_ODB) holds no btb_scanner or no btb_bank"
  exit 1
}

set output [open $::env(CHECK_OUTPUT) w]
puts $output "south [ord::dbu_to_microns $scanner_top] [ord::dbu_to_microns $banks_low]"
puts $output "north [ord::dbu_to_microns $banks_high] [ord::dbu_to_microns [$die yMax]]"
close $output
