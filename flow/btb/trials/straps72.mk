# runs/20: the top's M7 straps 7.2 um apart instead of 10.8 um (the partitions of runs/18)
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk
export TOP_M7_STRAP_PITCH = 7.2
