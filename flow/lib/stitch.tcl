# Scan chains, stitched by placement after global placement

# Chain k runs from scan_in[k] to scan_out[k]. A chain is the level's own when its
# scan_in reaches no partition. The level's core flops are grouped by the clock gate
# or port that clocks them, the groups are taken from west to east and each is
# walked in rows, turning at each end, and the own chains are cut from that order.
# SDFH has only QN, so a chain inverts at every flop.

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Clock gates and then the clock port behind a clock pin, through buffers. The
# first element is the pin's branch of the clock tree and the last its clock.
proc clock_path { iterm } {
  set path {}
  while { 1 } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return {}
    }
    foreach bterm [$net getBTerms] {
      return [lappend path [$bterm getName]]
    }
    set source [driver $net]
    if { $source == "NULL" } {
      return {}
    }
    set inst [$source getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend path [$inst getName]
    }
    set iterm [$inst findITerm CLK]
    if { $iterm == "NULL" } {
      set iterm [$inst findITerm A]
    }
    if { $iterm == "NULL" } {
      return {}
    }
  }
}

# Rows of 2 um, taken northward or southward, each walked the other way from the one
# before
proc walk { flops northward } {
  set rows [dict create]
  foreach entry $flops {
    dict lappend rows [expr { int([lindex $entry 2] / 2000) }] $entry
  }
  set rows_in_order [lsort -integer [dict keys $rows]]
  if { !$northward } {
    set rows_in_order [lreverse $rows_in_order]
  }
  set order {}
  set eastward 1
  foreach row $rows_in_order {
    set sorted [lsort -integer -index 1 [dict get $rows $row]]
    if { !$eastward } {
      set sorted [lreverse $sorted]
    }
    lappend order {*}[lmap entry $sorted { lindex $entry 0 }]
    set eastward [expr { !$eastward }]
  }
  return $order
}

# A chain must not end on the first stage of a synchronizer, so such a flop moves
# up the chain.
proc clear_end { order } {
  set last [expr { [llength $order] - 1 }]
  while { $last > 0 && [string match *sync.stage1* [[lindex $order $last] getName]] } {
    set order [lreplace $order $last-1 $last [lindex $order $last] [lindex $order $last-1]]
    incr last -1
  }
  return $order
}

proc add_cell { master name location } {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# The pin's place, drawn into the core
proc pin_location { bterm } {
  set box [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000) }]
  return [list $x $y]
}

proc stitch { chain core_order other_order } {
  set block [ord::get_db_block]

  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set buffer [add_cell BUFx2_ASAP7_75t_L scan_in_buffer_$chain [pin_location $bterm]]
  [$buffer findITerm A] connect [$bterm getNet]
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm Y] connect $previous

  foreach flop $core_order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  if { [llength $other_order] } {
    set last [lindex $core_order end]
    set latch [add_cell DLLx1_ASAP7_75t_L scan_lockup_$chain [$last getLocation]]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    set previous [odb::dbNet_create $block scan_lockup_${chain}_q]
    [$latch findITerm Q] connect $previous
    foreach flop $other_order {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
  }

  # scan_out is tied low in the RTL. Its port buffer is moved from the tie to the
  # last flop, or a buffer is added where the tie drives the port.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set source [driver [$bterm getNet]]
  set source_inst [$source getInst]
  if { [string match BUF* [[$source_inst getMaster] getName]] } {
    set input [$source_inst findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
    if { [llength [$tie_net getITerms]] == 1 } {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  } else {
    $source disconnect
    odb::dbInst_destroy $source_inst
    set buffer [add_cell BUFx2_ASAP7_75t_L scan_out_buffer_$chain [pin_location $bterm]]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect [$bterm getNet]
  }
}

set block [ord::get_db_block]

set chains {}
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain] } {
    if { [llength [[$bterm getNet] getITerms]] == 0 } {
      lappend chains $chain
    }
  }
}
set chains [lsort -integer $chains]

# The core clock's flops fill the chains. Flops of any other clock (the register
# port's) end the last chain behind a lockup latch, which holds the core flop's data
# through the high phase of its clock.
set branches [dict create]
set other_flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set entry [concat $inst [$inst getLocation]]
    set path [clock_path [$inst findITerm CLK]]
    if { [lindex $path end] == "clk" } {
      dict lappend branches [lindex $path 0] $entry
    } else {
      lappend other_flops $entry
    }
  }
}

# Core flops by clock branch, a branch being the flops behind one clock gate or the
# port itself. Flops of one branch see little skew between them, so a hop inside a
# branch rarely needs a hold buffer in shift. The branches go from west to east by
# the x of their centroid, and every other one is walked from north to south so that
# it starts near where the one before it ended.
set centroids {}
dict for {branch flops} $branches {
  set sum 0.0
  foreach entry $flops {
    set sum [expr { $sum + [lindex $entry 1] }]
  }
  lappend centroids [list $branch [expr { $sum / [llength $flops] }]]
}
set core_order {}
set branch_of [dict create]
set northward 1
foreach centroid [lsort -real -index 1 $centroids] {
  set branch [lindex $centroid 0]
  foreach flop [walk [dict get $branches $branch] $northward] {
    lappend core_order $flop
    dict set branch_of $flop $branch
  }
  set northward [expr { !$northward }]
}

# Chains of equal length within one flop, cut from the core order, so that a branch
# is split only at a chain's end
set count [llength $chains]
set total [expr { [llength $core_order] + [llength $other_flops] }]
set start 0
for { set i 0 } { $i < $count } { incr i } {
  set size [expr { $total / $count + ($i < $total % $count) }]
  if { $i == $count - 1 } {
    set core_part [lrange $core_order $start end]
    set others [clear_end [walk $other_flops 1]]
  } else {
    set core_part [lrange $core_order $start [expr { $start + $size - 1 }]]
    set others {}
  }
  incr start $size
  set core_part [clear_end $core_part]
  set changes 0
  for { set k 1 } { $k < [llength $core_part] } { incr k } {
    if { [dict get $branch_of [lindex $core_part $k]] != [dict get $branch_of [lindex $core_part $k-1]] } {
      incr changes
    }
  }
  stitch [lindex $chains $i] $core_part $others
  puts "Scan chain [lindex $chains $i]: [expr { [llength $core_part] + [llength $others] }] flops,\
    $changes branch changes"
}

# Supplies of the cells added here and by timing-driven placement
global_connect
