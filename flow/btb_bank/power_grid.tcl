# Bank supply grid

source $::env(FLOW_LIB)/grid.tcl

# SRAM rails
# The SRAMs have their rails on M4 and block M1 to M4, so M5 straps are run over
# them and joined to the core grid's M6 straps above.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
