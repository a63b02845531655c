# Placement ECO of this level; make counts the sourced file as an input of the place stage

source $::env(FLOW_LIB)/place_repair.tcl
