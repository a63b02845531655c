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
# Hold inside the block reads 4 to 6 ps worse in flat timing than alone, so the
# block keeps 5 ps in hand at sign-off, and the flow asks 3 ps more for its own
# parasitic estimates.
export HOLD_SLACK_MARGIN = 8
export SETUP_SLACK_MARGIN = 5
# Inputs are repaired against a minimum delay of -20 ps (clock.tcl), because their
# hold read up to 25 ps worse at sign-off than in the flow.
export INPUT_HOLD_MARGIN = 20

# Placement ECO: port buffers at their pins (place_repair.tcl)
export PORT_BUFFERS_AT_PINS = 1

# Clock tree
# The ports' budgets count from the registers' mean clock arrival, so the tree's
# own repair is skipped and clock.tcl repairs once the SDC has been read again.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 12
export CTS_CLUSTER_DIAMETER = 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_LIB)/clock.tcl
# Leaf clock buffers in the middle of their sinks (clock.tcl)
export LEAF_BUFFERS_AT_SINKS = 1

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_LIB)/route.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
