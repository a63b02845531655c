# runs/14 A4: A3 with T3's pointer registers under the array
include $(dir $(lastword $(MAKEFILE_LIST)))a3.mk
export PAGE_TABLE_POINTERS = 1
