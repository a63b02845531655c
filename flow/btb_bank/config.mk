# Bank partition, placed four times at the top

export DESIGN_NAME = btb_bank
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Sources
RTL_DIR = $(PROJECT_DIR)/rtl
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/btb_bank*.v)) \
                       $(RTL_DIR)/btb_sram.v $(RTL_DIR)/btb_clock_gate.v $(RTL_DIR)/btb_sync.v

# SRAM views (typical only)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
LEVEL_SLOW_LIBS = $(ADDITIONAL_LIBS)
LEVEL_FAST_LIBS = $(ADDITIONAL_LIBS)

# Floorplan
export DIE_AREA = 0 0 88.02 176.04
export CORE_AREA = 0 0.54 88.02 175.50
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Placement
export PLACE_DENSITY = 0.60

# Clock tree
# The SRAMs' clock pins come off before the tree and go onto the register tree after.
export PRE_CTS_TCL = $(FLOW_LIB)/macro_clocks.tcl

# Routing
export MAX_ROUTING_LAYER = M6
