# Copies of the placed bank for the self-tests of the project's own checks, by
# CASE_KIND: unstitched (no chain), good (three well-formed chains), stopped_clock
# (good, but the flop after the buffer in chain 1 has no clock) and faults (what the floorplan and
# target checks must name). CASE_OUTPUT takes the database, CASE_NETLIST the
# netlist.

set source $::env(CASE_SOURCE)
read_db $source
set block [ord::get_db_block]
set db [ord::get_db]

proc microns_to_dbu { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# The flow's chains are taken out first: every SI is left open, and the input of
# each scan_out port buffer too.
proc unstitch { block } {
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if { $si != "NULL" } {
      $si disconnect
    }
  }
  foreach bterm [$block getBTerms] {
    if { [string match {scan_out*} [$bterm getName]] } {
      foreach iterm [[$bterm getNet] getITerms] {
        set input [[$iterm getInst] findITerm A]
        if { $input != "NULL" } {
          $input disconnect
        }
      }
    }
  }
}

unstitch $block

# Chains by placement, west to east in three bands, each ending at its scan_out.
# Chain 1 passes an inverter and a buffer on the way, which the trace must see
# through.
proc stitch { block chains } {
  set flops {}
  foreach inst [$block getInsts] {
    if { [string match {SDFH*} [[$inst getMaster] getName]] } {
      lappend flops $inst
    }
  }
  set flops [lsort -command {apply {{a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr { $ax != $bx ? $ax - $bx : $ay - $by }
  }}} $flops]
  set size [expr { ([llength $flops] + $chains - 1) / $chains }]
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set members [lrange $flops [expr { $chain * $size }] [expr { ($chain + 1) * $size - 1 }]]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    foreach flop $members {
      if { $chain == 1 && $position == 10 } {
        foreach master {INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R} {
          set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] "case_scan_$master"]
          [$cell findITerm A] connect $net
          set net [odb::dbNet_create $block "case_scan_net_$master"]
          [$cell findITerm Y] connect $net
        }
      }
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
      incr position
    }
    # whatever drove scan_out goes
    set port [$block findBTerm "scan_out\[$chain\]"]
    foreach iterm [[$port getNet] getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    $port connect $net
  }
  return [lindex $members end]
}

proc write_case {} {
  if { [info exists ::env(CASE_OUTPUT)] } {
    write_db $::env(CASE_OUTPUT)
  }
  if { [info exists ::env(CASE_NETLIST)] } {
    write_verilog $::env(CASE_NETLIST)
  }
  exit
}

switch $::env(CASE_KIND) {
  unstitched {
    write_case
  }
  good {
    stitch $block 3
    write_case
  }
  stopped_clock {
    stitch $block 3
    foreach iterm [$block getITerms] {
      if { [[$iterm getMTerm] getName] == "SI" && [$iterm getNet] != "NULL" &&
           [[$iterm getNet] getName] == "case_scan_net_BUFx2_ASAP7_75t_R" } {
        [[$iterm getInst] findITerm CLK] disconnect
      }
    }
    write_case
  }
}

# Faults

# two chains where the plan has three, the second ending on a synchronizer's
# first stage
set last [stitch $block 2]
$last rename "case.request_sync.stage1\$_DFF_P_"

# an SRAM of the west stack turned to R0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x128" && [$inst getOrient] == "MY" } {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation {*}$location
    break
  }
}

# lookup_valid moved to the south edge
place_pin -pin_name lookup_valid -layer M5 -location {40.0 0.0} -pin_size {0.024 0.096} \
  -force_to_die_boundary

# a plain flop, and a buffer in the keep-out east of the lower west SRAM
set flop [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_R] case_plain_flop]
$flop setLocation [microns_to_dbu 40.0] [microns_to_dbu 2.7]
$flop setPlacementStatus PLACED
set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] case_keepout_buffer]
$buffer setLocation [microns_to_dbu 17.28] [microns_to_dbu 50.22]
$buffer setPlacementStatus PLACED

# about 700 um2 of buffers named as hold repair names its own, which lifts
# utilization by 4.5 points and makes a quarter of the cell area hold buffers
for { set i 0 } { $i < 1600 } { incr i } {
  odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_R] case_hold$i
}

# every logic cell that has an SLVT twin swapped to it
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem] && ![string match TAPCELL* $name] } {
    set twin [$db findMaster ${stem}SL]
    if { $twin != "NULL" } {
      $inst swapMaster $twin
    }
  }
}

write_case
