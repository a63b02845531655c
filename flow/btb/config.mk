# Top level: the scanner and four banks as hardened blocks, with the top's own logic
# in the channels between them

export DESIGN_NAME = btb
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Sources
# The partitions are black boxes here and enter the layout as their placed views.
RTL_DIR = $(PROJECT_DIR)/rtl
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.v))
export SYNTH_BLACKBOXES = btb_scanner btb_bank
# Yosys checks the whole hierarchy before it cuts the partitions out, and the banks'
# SRAMs are known only from their Liberty.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

VIEWS = $(foreach partition,btb_scanner btb_bank,$(PROJECT_DIR)/build/$(partition)/views/$(partition))
export ADDITIONAL_LEFS = $(addsuffix .lef,$(VIEWS))
LEVEL_SLOW_LIBS = $(addsuffix _slow.lib,$(VIEWS))
LEVEL_FAST_LIBS = $(addsuffix _fast.lib,$(VIEWS))

# Floorplan
export DIE_AREA = 0 0 411.972 213.84
export CORE_AREA = 0.54 0.54 411.432 213.30
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# Placement
# The placer's congestion estimate counts the partitions, over which only M7 is
# free, as overflow everywhere and diverges. Congestion of the channels is judged by
# the global router instead.
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 0

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
