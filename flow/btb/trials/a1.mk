# runs/14 A1: two compare lanes, the table free in a 12 um south channel (the scanner of run 12)
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk
export DIE_AREA = 0 0 411.972 224.64
export CORE_AREA = 0.54 0.54 411.432 224.10
