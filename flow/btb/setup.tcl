# Wire parasitics for every stage

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire estimate (51 ohm/um) is far above M5, on which the tree
# is routed.
set_wire_rc -clock -layer M5

# Hold repair with delay cells
source $::env(HOLD_CELLS_TCL)

# The platform gives M8 and M9 no resistance, which stops the drop analysis, so they
# get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Cells off the partitions before each legalization (placement.tcl)
source $::env(PLACEMENT_HOOK_TCL)
