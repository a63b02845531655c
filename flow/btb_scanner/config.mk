# Scanner partition, along the south edge of the top

export DESIGN_NAME = btb_scanner
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Sources
RTL_DIR = $(PROJECT_DIR)/rtl
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/btb_scanner*.v)) \
                       $(RTL_DIR)/btb_clock_gate.v $(RTL_DIR)/btb_sync.v

# Synthesis
# The partial selects stay modules of their own. Flattened, the OR of the sixteen
# words may be regrouped across the line, and the words' fields would again run to
# the middle.
export SYNTH_KEEP_MODULES = btb_scanner_pack btb_scanner_merge

# Floorplan
export DIE_AREA = 0 0 387.99 10.53
export CORE_AREA = 0 0.54 387.99 9.99

# Placement
export PLACE_DENSITY = 0.55

# Repair margins
# Setup is repaired to 25 ps. The fill address inputs to the far lanes read
# 17 ps worse at sign-off than after the flow's last repair.
export SETUP_SLACK_MARGIN = 25

# Placement ECO: port buffers at their pins (place_repair.tcl)
export PORT_BUFFERS_AT_PINS = 1

# Clock tree
# The tree is built without the gates' insertion delays, and the branches behind the
# 52 clock gates are balanced afterwards with BUFx2 stages (balance_gates.tcl): the
# tree builder's own delay buffers left the registers' arrivals 94 ps apart at SS
# after routing, and the flat clock skew 127.6 ps against 100 (runs/17, runs/18).
# The clock gates are clustered in pairs within 20 um. The tool's default of four
# within 50 um hung word 7's gate off a chain of delay buffers that ran from x = 101
# to 187 and back to 138 um, and the port registers' clock arrivals spread to 84 ps
# against the 58.8 ps that sign-off allows.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -buf_list $(CTS_BUF_LIST) -macro_clustering_size 2 -macro_clustering_max_diameter 20 \
  -no_insertion_delay
export BALANCE_GATED_CLOCKS = $(FLOW_LIB)/balance_gates.tcl
export BALANCE_BUFFER = BUFx2_ASAP7_75t_L
export BALANCE_TOLERANCE = 12
export BALANCE_ROUNDS = 16

# Leaf clock buffers in the middle of their sinks (clock.tcl)
export LEAF_BUFFERS_AT_SINKS = 1

# Routing
export MAX_ROUTING_LAYER = M6
