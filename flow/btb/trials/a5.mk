# runs/14 A5: A1 with a 20.1 um south channel
include $(dir $(lastword $(MAKEFILE_LIST)))a1.mk
export DIE_AREA = 0 0 411.972 232.74
export CORE_AREA = 0.54 0.54 411.432 232.20
