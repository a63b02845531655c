# Targets of the specification that signoff does not measure: partition utilization, channel width at the top, SLVT share and hold-cell area of each level and of the design
# Run by make check-targets (checks/checks.mk), which passes the databases below.

source [file join [file dirname [info script]] measure.tcl]

set findings {}

# Each level's block, read into a database of its own
proc database { findings_name role level file } {
  upvar $findings_name findings
  if { ![file exists $file] } {
    lappend findings "cannot run the $role measures of $level, $file does not exist"
    return {}
  }
  puts "targets: $level $role from $file"
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

# Utilization, as placed
# Bank 52% with its SRAMs, scanner 50%, each within 2 points, on the core area
set targets [dict create btb_bank 52.0 btb_scanner 50.0]
foreach {level file} $::env(CHECK_PLACED) {
  set block [database findings placed $level $file]
  if { $block == {} || ![dict exists $targets $level] } {
    continue
  }
  set used [utilization $block]
  set target [dict get $targets $level]
  puts [format "  %s utilization %.1f%% (target %.0f%% +-2)" $level $used $target]
  if { abs($used - $target) > 2.0 } {
    lappend findings [format "%s utilization %.1f%% is outside %.0f%% +-2 points" $level $used $target]
  }
}

# Channels at the top, as placed
# Every gap between a partition's outline and the next outline or die edge, in
# each of the four directions, is at most 12 um. Only outlines that face each
# other (overlap across the gap) count.
if { [info exists ::env(CHECK_CHANNELS)] } {
  set block [database findings channel btb $::env(CHECK_CHANNELS)]
  if { $block != {} } {
    set die [$block getDieArea]
    set outlines {}
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] isBlock] } {
        set box [$inst getBBox]
        lappend outlines [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if { [llength $outlines] == 0 } {
      lappend findings "no partition is placed in $::env(CHECK_CHANNELS)"
    }
    set widest 0.0
    foreach outline $outlines {
      lassign $outline name x0 y0 x1 y1
      set gaps [dict create west [expr { $x0 - [$die xMin] }] east [expr { [$die xMax] - $x1 }] \
        south [expr { $y0 - [$die yMin] }] north [expr { [$die yMax] - $y1 }]]
      foreach other $outlines {
        lassign $other other_name u0 v0 u1 v1
        if { $other_name == $name } {
          continue
        }
        if { $v0 < $y1 && $y0 < $v1 } {
          if { $u0 >= $x1 } { dict set gaps east [expr { min([dict get $gaps east], $u0 - $x1) }] }
          if { $u1 <= $x0 } { dict set gaps west [expr { min([dict get $gaps west], $x0 - $u1) }] }
        }
        if { $u0 < $x1 && $x0 < $u1 } {
          if { $v0 >= $y1 } { dict set gaps north [expr { min([dict get $gaps north], $v0 - $y1) }] }
          if { $v1 <= $y0 } { dict set gaps south [expr { min([dict get $gaps south], $y0 - $v1) }] }
        }
      }
      dict for {side gap} $gaps {
        set gap [microns $block $gap]
        set widest [expr { max($widest, $gap) }]
        if { $gap > 12.0005 } {
          lappend findings [format "the channel %s of %s is %.3f um wide, over 12 um" $side $name $gap]
        }
      }
      puts [format "  %s channels: west %.3f, east %.3f, south %.3f, north %.3f um" $name \
        {*}[lmap side {west east south north} { microns $block [dict get $gaps $side] }]]
    }
    puts [format "  widest channel %.3f um (limit 12)" $widest]
  }
} else {
  puts "  channels not measured, no top database given"
}

# SLVT share and hold cells, on the final layouts
# Standard cells are every instance that is not a macro, tap, filler or decap.
# SLVT cells are the masters ending in _SL. Each level is held to the limits on
# its own cells, and the whole design, which counts the bank four times, on its
# totals. A hold cell is any cell that hold repair inserted. Every delay cell
# (HB*) counts whatever its name, since DONT_USE_CELLS keeps them out of the other
# repairs (flow/lib/hold_cells.tcl). One that slips into another repair is counted
# too, which errs on the safe side. A buffer (BUF*) counts when its instance name
# contains "hold", as the flow's repair (holdN) and the routed repair (eco_hold_N)
# name theirs, so an ECO that adds hold buffers must keep that naming.
set total_cells 0
set total_slvt 0
set total_area 0.0
set total_hold 0.0
set counted {}
foreach {level file} $::env(CHECK_FINAL) {
  set block [database findings final $level $file]
  if { $block == {} } {
    continue
  }
  set cells 0
  set slvt 0
  set area 0.0
  set hold 0.0
  set hold_count 0
  set kinds [dict create "delay cells" {0 0.0} BUFx2 {0 0.0}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if { [$master isBlock] || [is_physical $name] } {
      continue
    }
    set cell_area [expr { [microns $block [$master getWidth]] * [microns $block [$master getHeight]] }]
    incr cells
    set area [expr { $area + $cell_area }]
    if { [string match {*_SL} $name] } {
      incr slvt
    }
    if { [string match HB* $name] } {
      set kind "delay cells"
    } elseif { [string match BUF* $name] && [string match -nocase {*hold*} [$inst getName]] } {
      regsub {_ASAP7_75t_.*$} $name {} kind
    } else {
      continue
    }
    incr hold_count
    set hold [expr { $hold + $cell_area }]
    if { ![dict exists $kinds $kind] } {
      dict set kinds $kind {0 0.0}
    }
    lassign [dict get $kinds $kind] kind_count kind_area
    dict set kinds $kind [list [incr kind_count] [expr { $kind_area + $cell_area }]]
  }
  if { $cells == 0 } {
    lappend findings "$level has no standard cell in $file"
    continue
  }
  set level_slvt [expr { 100.0 * $slvt / $cells }]
  set level_hold [expr { 100.0 * $hold / $area }]
  puts [format "  %s: %d cells, %.1f%% SLVT, %d hold cells, %.1f of %.1f um2 (%.2f%%)" $level \
    $cells $level_slvt $hold_count $hold $area $level_hold]
  if { $level_slvt > 32.0 } {
    lappend findings [format "%s SLVT cells are %.1f%% of its standard cells, over 32%%" $level $level_slvt]
  }
  if { $level_hold >= 10.0 } {
    lappend findings [format "%s hold cells are %.2f%% of its standard-cell area, not under 10%%" $level $level_hold]
  }
  dict for {kind figures} $kinds {
    lassign $figures kind_count kind_area
    puts [format "    %-12s %6d  %7.1f um2 (%.2f%%)" $kind $kind_count $kind_area [expr { 100.0 * $kind_area / $area }]]
  }
  set weight [expr { $level == "btb_bank" ? 4 : 1 }]
  incr total_cells [expr { $weight * $cells }]
  incr total_slvt [expr { $weight * $slvt }]
  set total_area [expr { $total_area + $weight * $area }]
  set total_hold [expr { $total_hold + $weight * $hold }]
  lappend counted $level
}
if { $total_cells } {
  set slvt_share [expr { 100.0 * $total_slvt / $total_cells }]
  set hold_share [expr { 100.0 * $total_hold / $total_area }]
  puts [format "  design (%s): %d cells, SLVT %.1f%% (limit 32%%), hold cells %.2f%% of %.0f um2 (limit 10%%)" \
    [join $counted ", "] $total_cells $slvt_share $hold_share $total_area]
  if { $slvt_share > 32.0 } {
    lappend findings [format "design SLVT cells are %.1f%% of the standard cells, over 32%%" $slvt_share]
  }
  if { $hold_share >= 10.0 } {
    lappend findings [format "design hold cells are %.2f%% of the standard-cell area, not under 10%%" $hold_share]
  }
}

verdict TARGETS "the design's targets" $findings
