# Scanner partition, along the south edge of the top

export DESIGN_NAME = btb_scanner
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Sources
RTL_DIR = $(PROJECT_DIR)/rtl
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/btb_scanner*.v)) \
                       $(RTL_DIR)/btb_clock_gate.v $(RTL_DIR)/btb_sync.v

# Floorplan
export DIE_AREA = 0 0 387.99 10.80
export CORE_AREA = 0 0.54 387.99 10.26

# Placement
export PLACE_DENSITY = 0.60

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
