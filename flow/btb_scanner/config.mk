# Scanner partition, along the south edge of the top

export DESIGN_NAME = btb_scanner
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Sources
RTL_DIR = $(PROJECT_DIR)/rtl
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/btb_scanner*.v)) \
                       $(RTL_DIR)/btb_clock_gate.v $(RTL_DIR)/btb_sync.v

# Floorplan
export DIE_AREA = 0 0 387.99 21.60
export CORE_AREA = 0 0.54 387.99 21.06

# Placement
export PLACE_DENSITY = 0.60

# Repair margins
# Inputs are repaired against a minimum delay of -20 ps (clock.tcl), because their
# hold read up to 25 ps worse at sign-off than in the flow.
export INPUT_HOLD_MARGIN = 20

# Placement ECO: port buffers at their pins (place_repair.tcl)
export PORT_BUFFERS_AT_PINS = 1

# Clock tree
# Leaf clock buffers in the middle of their sinks (clock.tcl)
export LEAF_BUFFERS_AT_SINKS = 1

# Routing
export MAX_ROUTING_LAYER = M6
