# Wire parasitics for every stage

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire estimate (51 ohm/um) is far above M5, on which the tree
# is routed.
set_wire_rc -clock -layer M5

# Hold repair with delay cells
source $::env(HOLD_CELLS_TCL)
