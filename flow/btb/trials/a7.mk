# runs/14 A7: A1 with a 22.8 um south channel
include $(dir $(lastword $(MAKEFILE_LIST)))a1.mk
export DIE_AREA = 0 0 411.972 235.44
export CORE_AREA = 0.54 0.54 411.432 234.90
