# Top supply grid: rails on M1 and M2 in the channels, straps on M7 over the whole
# die that join the partitions' M6 pins, and M8 and M9 for power alone

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M7 straps stand 7.2 um apart. At 10.8 um the static drop on VDD was 2.33%
# against 2%, at the south channel's top row midway between two straps (run 18);
# at 7.2 um it was 1.33% (run 20, a trial at the time).
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 7.2 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
# pdngen's own V6 arrays in these stacks put cuts 34 nm apart where the rules
# ask 45: sign-off's DRC found 21,716 such markers (runs/09). A cut pitch of 0.078 um
# (the 0.032 um cut and its 0.045 um spacing, as the partitions' M6 to M7 connect
# has) spaces them.
# Each stack's M3 pad spans its cut array: seven columns under a 0.544 um strap made
# it 0.486 um wide, so the pads, one every 1.08 um down each strap, closed 14 M3
# tracks under every M7 strap of the channels. All 25 violations that the router
# left in runs/10 were signal wires on M3 through those pads (the btb:routing row).
# Two columns make the pad 0.096 um wide (3 tracks); the M2 rails under a strap
# still get two cuts on every via layer.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078 -max_columns 2
add_pdn_connect -grid core -layers {M7 M8}
# The default cut arrays break via spacing on V8 in the GDS.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Their M6 straps are their supply pins. pdngen puts the V6 cuts of M6 to M7 closer
# than the rules allow, so the cut pitch is given.
define_pdn_grid -name partitions -macro -cells {btb_scanner btb_bank} -voltage_domains CORE \
  -halo {1 1 1 1}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
