# Global routing layers: the clock on M5 and M6

# Low clock wires would be far more resistive than the M5 estimate that the tree
# and the repairs were timed with.
set_routing_layers -clock M5-M6
