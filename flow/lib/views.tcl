# Abstract views of a routed partition for the top: LEF, and Liberty for the one
# corner that the session has loaded (CORNERS)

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
