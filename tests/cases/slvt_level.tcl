# A copy of a bank database with cells swapped to their SLVT masters until 40% of
# its standard cells are SLVT, for the self-test of the per-level SLVT target.
# CASE_SOURCE is read, CASE_OUTPUT written.

source checks/measure.tcl

read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set db [ord::get_db]

# Standard cells, as check-targets takes them, and those with an SLVT master to swap
set cells 0
set slvt 0
set swappable {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] || [is_physical $name] } {
    continue
  }
  incr cells
  if { [string match {*_SL} $name] } {
    incr slvt
  } elseif { [regsub {_(R|L)$} $name {_SL} other] && [$db findMaster $other] != "NULL" } {
    lappend swappable [list $inst [$db findMaster $other]]
  }
}

foreach pair $swappable {
  if { $slvt > 0.40 * $cells } {
    break
  }
  lassign $pair inst master
  $inst swapMaster $master
  incr slvt
}
if { $slvt <= 0.40 * $cells } {
  puts "slvt_level: only $slvt of $cells cells can be SLVT"
  exit 1
}
puts [format "slvt_level: %d of %d cells SLVT (%.1f%%)" $slvt $cells [expr { 100.0 * $slvt / $cells }]]

write_db $::env(CASE_OUTPUT)
