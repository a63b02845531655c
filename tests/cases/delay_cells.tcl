# A copy of a bank database with delay cells added under names without "hold",
# for the self-test of the hold-cell target. CASE_SOURCE is read, CASE_OUTPUT written.

source checks/measure.tcl

read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set db [ord::get_db]

# Standard-cell area, as check-targets takes it
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] && ![is_physical [$master getName]] } {
    set area [expr { $area + [microns $block [$master getWidth]] * [microns $block [$master getHeight]] }]
  }
}

# The four delay cells in turn, until they are 11% of the area with them. No name
# contains "hold", so a rule that goes by the name alone finds none of them.
set masters [lmap size {1 2 3 4} { $db findMaster HB${size}xp67_ASAP7_75t_R }]
set delay 0.0
set count 0
while { $delay <= 0.11 * ($area + $delay) } {
  set master [lindex $masters [expr { $count % 4 }]]
  odb::dbInst_create $block $master case_delay$count
  set delay [expr { $delay + [microns $block [$master getWidth]] * [microns $block [$master getHeight]] }]
  incr count
}
puts [format "delay_cells: %d delay cells, %.1f um2 beside %.1f um2 of other cells" $count $delay $area]

write_db $::env(CASE_OUTPUT)
