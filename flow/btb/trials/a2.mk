# runs/14 A2: A1 with the entry flops fixed as an array in the south channel. A2 ran an
# earlier form of page_table.tcl on the flattened netlist (names page_table.entry...)
include $(dir $(lastword $(MAKEFILE_LIST)))a1.mk
export SYNTH_KEEP_MODULES = btb_page_table
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/trials/page_table.tcl
export PAGE_TABLE_CHANNEL = south
export PAGE_TABLE_SPAN = 128.2 283.7
export PAGE_TABLE_FENCE = 0
export PAGE_TABLE_POINTERS = 0
