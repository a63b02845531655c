# Scanner supply grid

source $::env(FLOW_LIB)/grid.tcl
