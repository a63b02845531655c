# CI checks on a placed level: constraints, macros and supplies. Every finding is
# listed, and any finding fails the run.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set findings {}

# Constraints
# The committed SDC is read afresh and as sign-off reads it in functional mode, so
# that a name that matches nothing shows as a warning of its own.
set ::SIGNOFF_MODE func
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if { [regexp {\[(WARNING|ERROR) STA-[0-9]+\]} $line] } {
    lappend findings "sdc: $line"
  }
}

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
  -generated_clocks
set messages [string trim [utl::teeStringEnd]]
if { $messages != "" } {
  foreach line [split $messages "\n"] {
    lappend findings "check_setup: $line"
  }
}

# Macros
# Each must be fixed, on the manufacturing grid, inside the core and clear of the
# others.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if { [$macro getPlacementStatus] != "FIRM" && ![$macro isFixed] } {
    lappend findings "macro $name is not fixed"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    lappend findings "macro $name is off the manufacturing grid"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend findings "macro $name is outside the core"
  }
  foreach other $macros {
    if { $other == $macro } {
      continue
    }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend findings "macro $name overlaps [$other getName]"
    }
  }
}

# Supplies
# Every supply pin of every instance is on a supply net, and each supply net is one
# connected grid that reaches every macro pin. Before detailed placement the cells
# are off their rows, so only the grid and the macros are traced then.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      lappend findings "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
set trace_cells [expr { [string compare $::env(CHECK_STAGE) 3_5] >= 0 }]
foreach net [$block getNets] {
  if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
    set options [expr { $trace_cells ? {} : {-floorplanning} }]
    if { [catch { check_power_grid -net [$net getName] {*}$options } message] } {
      lappend findings "grid [$net getName]: $message"
    }
  }
}

if { [llength $findings] } {
  foreach finding $findings {
    puts "CHECK FAILED $finding"
  }
  error "[llength $findings] findings on $::env(DESIGN_NAME) at $::env(CHECK_STAGE)"
}
puts "CHECKS PASSED on $::env(DESIGN_NAME) at $::env(CHECK_STAGE)"
