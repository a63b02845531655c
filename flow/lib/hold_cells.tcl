# Hold repair with the kit's delay cells

# DONT_USE_CELLS keeps the delay cells (HBnxp67) out of every repair, since setup
# and design repair would pick them for drive. Hold repair gets two of the regular
# threshold-voltage ones back, one at a time. At the fast corner HB1xp67 gives
# 16 ps for 0.058 um2 and HB4xp67 46 ps for 0.102 um2, against 15 ps for 0.073 um2
# of BUFx2, so an endpoint short of more than 16 ps takes one HB4xp67 in a first
# pass, and the rest HB1xp67 in a second. The repair picks one cell for a whole
# pass, and on the bank's clock-stage database HB4xp67 alone took 24% more area
# than BUFx2 and HB1xp67 alone 21% less, the two passes 24% less.
# ORFS's helper, which every repair of the flow calls (ours and the global
# route's), is split so that setup repair runs first, as in one call, and hold
# repair alone with the delay cells.
if { [info commands orfs_repair_timing_helper] == {} } {
  rename repair_timing_helper orfs_repair_timing_helper
}

proc hold_pass { cell margin options } {
  set cells [get_lib_cells $cell]
  set flow_margin $::env(HOLD_SLACK_MARGIN)
  set ::env(HOLD_SLACK_MARGIN) $margin
  unset_dont_use $cells
  orfs_repair_timing_helper -hold {*}$options
  set_dont_use $cells
  set ::env(HOLD_SLACK_MARGIN) $flow_margin
}

proc repair_timing_helper { args } {
  set setup [expr { "-setup" in $args || "-hold" ni $args }]
  set hold [expr { "-hold" in $args || "-setup" ni $args }]
  set options [lsearch -all -inline -not -regexp $args {^-(setup|hold)$}]
  if { $setup } {
    orfs_repair_timing_helper -setup {*}$options
  }
  if { $hold } {
    puts "Hold repair with delay cells: HB4xp67 to 16 ps under the margin, then HB1xp67"
    hold_pass HB4xp67_ASAP7_75t_R [expr { $::env(HOLD_SLACK_MARGIN) - 16 }] $options
    hold_pass HB1xp67_ASAP7_75t_R $::env(HOLD_SLACK_MARGIN) $options
  }
}
