# Scan chains, stitched by placement after global placement

# Chain k runs from scan_in[k] to scan_out[k]. A chain is the level's own when its
# scan_in reaches no partition. The level's flops are cut into bands from west to
# east, one band for each own chain, and each band is walked in rows from south to
# north, turning at each end. SDFH has only QN, so a chain inverts at every flop.

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# The clock port behind a clock pin, through clock gates and buffers
proc clock_source { iterm } {
  while { 1 } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source [driver $net]
    if { $source == "NULL" } {
      return ""
    }
    set inst [$source getInst]
    set iterm [$inst findITerm CLK]
    if { $iterm == "NULL" } {
      set iterm [$inst findITerm A]
    }
    if { $iterm == "NULL" } {
      return ""
    }
  }
}

# Rows of 2 um from south to north, in alternating directions
proc walk { flops } {
  set rows [dict create]
  foreach entry $flops {
    dict lappend rows [expr { int([lindex $entry 2] / 2000) }] $entry
  }
  set order {}
  set eastward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -integer -index 1 [dict get $rows $row]]
    if { !$eastward } {
      set sorted [lreverse $sorted]
    }
    lappend order {*}[lmap entry $sorted { lindex $entry 0 }]
    set eastward [expr { !$eastward }]
  }

  # A chain must not end on the first stage of a synchronizer, so such a flop moves
  # up the chain.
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
set core_flops {}
set other_flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set entry [concat $inst [$inst getLocation]]
    if { [clock_source [$inst findITerm CLK]] == "clk" } {
      lappend core_flops $entry
    } else {
      lappend other_flops $entry
    }
  }
}

set core_flops [lsort -integer -index 1 $core_flops]
set count [llength $chains]
set size [expr { ([llength $core_flops] + [llength $other_flops] + $count - 1) / $count }]
for { set i 0 } { $i < $count } { incr i } {
  set last_chain [expr { $i == $count - 1 }]
  set band [lrange $core_flops [expr { $i * $size }] \
    [expr { $last_chain ? "end" : ($i + 1) * $size - 1 }]]
  set others [expr { $last_chain ? $other_flops : {} }]
  stitch [lindex $chains $i] [walk $band] [walk $others]
  puts "Scan chain [lindex $chains $i]: [expr { [llength $band] + [llength $others] }] flops"
}

# Supplies of the cells added here and by timing-driven placement
global_connect
