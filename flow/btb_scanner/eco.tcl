# Placement ECO of this level; make counts the sourced file as an input of the place stage

# Long wires
# The fill address and fill_valid run from the middle of the strip to all sixteen
# lanes. Their routed wires came out far slower than the placement estimate (a
# 160 um branch broke the slew limit, and a 121 um one cost a clock gate 88 ps of
# setup), so no wire is left longer than 60 um.
estimate_parasitics -placement
repair_design -max_wire_length 60

source $::env(FLOW_LIB)/place_repair.tcl
