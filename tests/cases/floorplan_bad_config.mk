# The bank's flow settings with the partition's routing limit broken and a macro
# halo wider than the rows were cut for, for the floorplan check's self-test

include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/btb_bank/config.mk
export MAX_ROUTING_LAYER = M7
export MACRO_ROWS_HALO_X = 4
