# runs/14 A6: A1 with a 25.5 um south channel
include $(dir $(lastword $(MAKEFILE_LIST)))a1.mk
export DIE_AREA = 0 0 411.972 238.14
export CORE_AREA = 0.54 0.54 411.432 237.60
