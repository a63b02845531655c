# Netlists and parasitics of one level's final layout for chip integration

read_db $::env(HANDOFF_ODB)
set design $::env(HANDOFF_LEVEL)
set views $::env(HANDOFF_DIR)
set block [ord::get_db_block]
if { [$block getName] ne $design } {
  error "$::env(HANDOFF_ODB) holds [$block getName], not $design"
}

# Cells without logic
# Fillers, decaps and taps have supply pins only. Both netlists leave them out, as
# the flow's own netlist does, so they list the same instances.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if { [$term getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend physical [$master getName]
    }
  }
}

# Netlists
write_verilog -remove_cells $physical $views/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical $views/$design.pg.v

# Parasitics
# The platform has one set of extraction rules, so one extraction is written under
# the name of every sign-off corner.
set corners $::env(HANDOFF_CORNERS)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${design}_[lindex $corners 0].spef
foreach corner [lrange $corners 1 end] {
  file copy -force $views/${design}_[lindex $corners 0].spef $views/${design}_$corner.spef
}
