# Setup repair after detailed placement, then legalize again. Each level's eco.tcl sources it.

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3

repair_timing -setup -repair_tns 100 -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose

# Supplies of the cells added since global placement
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
