# Scan flop replacement, sourced after the floorplan of every level

# scan_replace crashes on this platform, so each DFFHQN is rebuilt as an SDFHx1 of
# the same Vt in odb, keeping its name and nets. Both have only QN, so the data
# polarity is unchanged. SI stays open until the chains are stitched by placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0

foreach inst [$block getInsts] {
  if { ![regexp {^DFFHQNx[0-9]+_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> vt] } {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr replaced
}

puts "Scan replacement: $replaced flops are now SDFHx1"
