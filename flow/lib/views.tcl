# Abstract views of a routed partition for the top: LEF, and Liberty for the one
# corner that the session has loaded (CORNERS); with BUDGET_SDC, also the budget
# view of that corner (flow/lib/budgets.tcl), which the top's flow reads

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The model would count the clock port's driving cell into every arc, so the views
# are written from the final SDC without set_driving_cell.
set source [open $::env(RESULTS_DIR)/6_final.sdc]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set views_sdc $::env(OBJECTS_DIR)/views.sdc
set sink [open $views_sdc w]
foreach line [split $text "\n"] {
  if { ![string match "set_driving_cell*" [string trim $line]] } {
    puts $sink $line
  }
}
close $sink
read_sdc $views_sdc

read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set views $::env(WORK_HOME)/views
set corner [lindex $::env(CORNERS) 0]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $views/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef

# Budget view: the slow view holds the budgets' maximum delays and the fast view
# their minimum ones, each counted from the registers' mean clock arrival as the
# sign-off command measures it (/opt/signoff/sdc.tcl, which the SDCs source too).
if { [info exists ::env(BUDGET_SDC)] && $::env(BUDGET_SDC) ne "" } {
  source $::env(FLOW_LIB)/budgets.tcl
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  set side [dict get {slow max fast min} $corner]
  set budgets [read_budgets $::env(BUDGET_SDC) func]
  set mean [mean_clock_arrival clk]
  if { $mean <= 0 } {
    error "budget view: no mean clock arrival for $::env(DESIGN_NAME) at the $corner corner"
  }
  set name $::env(DESIGN_NAME)_budget_$corner
  set options {}
  if { [info exists ::env(BUDGET_DIRECTIONS)] && $::env(BUDGET_DIRECTIONS) ne "" } {
    lappend options -directions $::env(BUDGET_DIRECTIONS)
  }

  # Inputs whose hold the partition owns take no margin of the top's
  if { [info exists ::env(BUDGET_HOLD_OWNED)] && $::env(BUDGET_HOLD_OWNED) ne "" } {
    lappend options -owned $::env(BUDGET_HOLD_OWNED) -credit $::env(TOP_HOLD_SLACK_MARGIN)
  }
  set changed [write_budget_view $views/$::env(DESIGN_NAME)_$corner.lib $views/$name.lib \
    $name $budgets $mean $side {*}$options]
  puts [format "Budget view %s: mean clock arrival %.1f ps, %d table entries raised or lowered to the budgets" \
    $name $mean $changed]
}
