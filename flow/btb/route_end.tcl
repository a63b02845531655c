# Highest signal layer for detailed routing

# route.tcl names M8 for the global router only, but the block keeps the layer range
# of the last set_routing_layers, and with M8 the detailed router put 1,420 nets on
# it (runs/08). The range is set back to the flow's layers before the database is
# written.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
puts "route_end.tcl: signal layers [[[ord::get_db_tech] findRoutingLayer [[ord::get_db_block] getMinRoutingLayer]] getName] to [[[ord::get_db_tech] findRoutingLayer [[ord::get_db_block] getMaxRoutingLayer]] getName]"
