# runs/14 A3: the table kept as a module and placed as an array in the north channel
include $(dir $(lastword $(MAKEFILE_LIST)))a1.mk
export SYNTH_KEEP_MODULES = btb_page_table
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/trials/page_table.tcl
export PAGE_TABLE_CHANNEL = north
export PAGE_TABLE_SPAN = 30 390
export PLACE_DENSITY = 0.65
export PAGE_TABLE_FENCE = 0
export PAGE_TABLE_POINTERS = 0
