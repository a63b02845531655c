# Setup repair after detailed placement, then legalize again. Each level's eco.tcl sources it.

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3

# Port buffers beside their pins
# A port's outside driver sees the wire to the port buffer. Placed near its sinks,
# a scanner input buffer stood 100 um from its pin and broke the slew limit there.
# The bank's pins are crowded between its SRAMs, so the move is a level's choice.
if { [info exists ::env(PORT_BUFFERS_AT_PINS)] && $::env(PORT_BUFFERS_AT_PINS) } {
  set block [ord::get_db_block]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net == "NULL" || [$net getSigType] == "CLOCK" } {
      continue
    }
    set iterms [$net getITerms]
    if { [llength $iterms] != 1 } {
      continue
    }
    set buffer [[lindex $iterms 0] getInst]
    if { ![regexp {^(input|output)[0-9]+$} [$buffer getName]] } {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    if { $found } {
      $buffer setLocation $x $y
      incr moved
    }
  }
  puts "Port buffers moved to their pins: $moved"
}

repair_timing -setup -repair_tns 100 -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose

# Supplies of the cells added since global placement
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
