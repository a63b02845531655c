# Floorplan check of a placed level: utilization, macro keep-outs and orientation, pin sides, scan flops and chains, routing layer and outline, held to the specification
# Run by make check-floorplan LEVEL=... (checks/checks.mk), which passes the inputs below.

source [file join [file dirname [info script]] measure.tcl]

set level $::env(CHECK_LEVEL)
set odb_file $::env(CHECK_ODB)
set config $::env(CHECK_CONFIG)
set limits_file $::env(CHECK_LIMITS)
foreach file [list $odb_file $config $limits_file] {
  if { ![file exists $file] } {
    puts "FLOORPLAN FAIL: cannot run, $file does not exist"
    exit 1
  }
}
if { [lsearch {btb_scanner btb_bank btb} $level] < 0 } {
  puts "FLOORPLAN FAIL: cannot run, unknown level $level"
  exit 1
}

read_db $odb_file
set block [ord::get_db_block]
if { [$block getName] != $level } {
  puts "FLOORPLAN FAIL: cannot run, $odb_file holds [$block getName], not $level"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set findings {}
puts "floorplan: $level from $odb_file"

proc um { value } {
  return [microns [ord::get_db_block] $value]
}

proc dbu { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc overlaps { a b } {
  return [expr { [lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
                 [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3] }]
}

proc corners { box } {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Utilization
# Targets of the specification: bank 52% with its SRAMs, scanner 50%, each within
# 2 points. The top has no target of its own.
set targets [dict create btb_bank 52.0 btb_scanner 50.0]
set used [utilization $block]
if { [dict exists $targets $level] } {
  set target [dict get $targets $level]
  puts [format "  utilization %.1f%% (target %.0f%% +-2)" $used $target]
  if { abs($used - $target) > 2.0 } {
    lappend findings [format "utilization %.1f%% is outside %.0f%% +-2 points" $used $target]
  }
} else {
  puts [format "  utilization %.1f%% (no target at this level)" $used]
}

# Outline
# The die and core must be those of the flow's settings. The partitions' sizes come
# from their slots in the top: a bank is 88 x 176 um, the scanner 388 um wide, and
# the top 412 um wide, as tall as a 3 um south strip, two 12 um channels and the
# partitions. Sizes are held to 0.3 um, under a row.
foreach {setting box} [list DIE_AREA $die CORE_AREA $core] {
  set wanted [flow_setting $config $setting]
  set have [lmap value [corners $box] { um $value }]
  foreach w $wanted h $have {
    if { $w == "" || abs($w - $h) > 0.01 } {
      lappend findings "$setting of the flow is {$wanted}, the database has {$have}"
      break
    }
  }
}
if { [$core xMin] < [$die xMin] || [$core yMin] < [$die yMin] ||
     [$core xMax] > [$die xMax] || [$core yMax] > [$die yMax] } {
  lappend findings "the core is not inside the die"
}
set width [um [$die dx]]
set height [um [$die dy]]
puts [format "  die %.3f x %.3f um, core %.3f x %.3f um" $width $height [um [$core dx]] [um [$core dy]]]

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}

switch $level {
  btb_bank {
    set sizes [list width $width 88.0 height $height 176.0]
  }
  btb_scanner {
    set sizes [list width $width 388.0]
  }
  btb {
    set scanner_height 0.0
    set bank_height 0.0
    foreach macro $macros {
      switch [[$macro getMaster] getName] {
        btb_scanner { set scanner_height [um [[$macro getMaster] getHeight]] }
        btb_bank { set bank_height [um [[$macro getMaster] getHeight]] }
      }
    }
    set sizes [list width $width 412.0 \
      height $height [expr { 3.0 + $scanner_height + 12.0 + $bank_height + 12.0 }]]
  }
}
foreach {name have want} $sizes {
  if { abs($have - $want) > 0.3 } {
    lappend findings [format "die %s is %.3f um, the floorplan gives %.3f um" $name $have $want]
  }
}

# Routing layers
# The flow's top signal layer must be the specification's (M6 in a partition,
# M7 at the top), as the locked limits give it.
set stream [open $limits_file]
set limits [read $stream]
close $stream
if { ![regexp {\n\s*top_layer\s*=\s*"([^"]+)"} $limits -> top_layer] } {
  lappend findings "cannot read top_layer from $limits_file"
} else {
  set max_layer [flow_setting $config MAX_ROUTING_LAYER]
  puts "  MAX_ROUTING_LAYER $max_layer (limit $top_layer)"
  if { $max_layer != $top_layer } {
    lappend findings "MAX_ROUTING_LAYER is $max_layer, the specification's top layer is $top_layer"
  }
}

# Macro keep-outs
# The flow cuts the rows around each macro by MACRO_ROWS_HALO_X and _Y. No row and
# no standard cell may reach into a macro's box grown by that halo. Before
# detailed placement the cells are not yet on rows, so only the rows count there.
set legal [expr { ![regexp {^(2_|3_1_|3_2_|3_3_)} [file tail $odb_file]] }]
set halo_x [dbu [flow_setting $config MACRO_ROWS_HALO_X]]
set halo_y [dbu [flow_setting $config MACRO_ROWS_HALO_Y]]
puts "  macros [llength $macros], row halo [um $halo_x] x [um $halo_y] um[expr { $legal ? {} : {, cells not yet legalized} }]"
set keepouts {}
foreach macro $macros {
  lassign [corners [$macro getBBox]] x0 y0 x1 y1
  lappend keepouts [list [$macro getName] [list [expr { $x0 - $halo_x }] [expr { $y0 - $halo_y }] \
    [expr { $x1 + $halo_x }] [expr { $y1 + $halo_y }]]]
}
set intruders [dict create]
foreach row [$block getRows] {
  set row_box [corners [$row getBBox]]
  foreach keepout $keepouts {
    lassign $keepout name box
    if { [overlaps $row_box $box] } {
      dict lappend intruders $name "row [$row getName]"
    }
  }
}
foreach inst [$block getInsts] {
  if { !$legal || [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
    continue
  }
  set inst_box [corners [$inst getBBox]]
  foreach keepout $keepouts {
    lassign $keepout name box
    if { [overlaps $inst_box $box] } {
      dict lappend intruders $name "cell [$inst getName]"
    }
  }
}
dict for {name list} $intruders {
  lappend findings "[llength $list] rows and cells reach into the keep-out of $name, such as [lrange $list 0 1]"
}

# Macro placement
# Bank: ways 0 and 1 stacked on the west edge in MY, so that their pins face east,
# ways 2 and 3 on the east edge in R0 with their pins facing west, each stack
# flush with the core's west or east edge and its upper SRAM within one M4 pitch
# of the core's north edge. Top: every partition in R0, the banks in one row above
# the scanner.
set pitch [[[ord::get_db_tech] findLayer M4] getPitch]

proc signal_pins { inst } {
  set boxes {}
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      lappend boxes [corners [$iterm getBBox]]
    }
  }
  return $boxes
}

if { $level == "btb_bank" } {
  set stacks [dict create west {} east {}]
  foreach macro $macros {
    set box [$macro getBBox]
    if { [[$macro getMaster] getName] != "fakeram_256x128" } {
      lappend findings "unexpected macro [$macro getName] ([[$macro getMaster] getName])"
    } elseif { [$box xMin] == [$core xMin] } {
      dict lappend stacks west $macro
    } elseif { [$box xMax] == [$core xMax] } {
      dict lappend stacks east $macro
    } else {
      lappend findings "SRAM [$macro getName] is flush with neither the west nor the east core edge"
    }
  }
  foreach {side orient} {west MY east R0} {
    set stack [lsort -command {apply {{a b} {
      expr { [[$a getBBox] yMin] - [[$b getBBox] yMin] }
    }}} [dict get $stacks $side]]
    if { [llength $stack] != 2 } {
      lappend findings "the $side stack holds [llength $stack] SRAMs, not 2"
      continue
    }
    foreach macro $stack {
      set box [$macro getBBox]
      if { [$macro getOrient] != $orient } {
        lappend findings "SRAM [$macro getName] on the $side edge is [$macro getOrient], not $orient"
      }
      foreach pin [signal_pins $macro] {
        set facing [expr { $side == "west" ? [$box xMax] - [lindex $pin 2] : [lindex $pin 0] - [$box xMin] }]
        if { $facing > $dbu } {
          lappend findings "SRAM [$macro getName] on the $side edge has a pin [um $facing] um from its inner edge"
          break
        }
      }
      puts "  [$macro getName] $side $orient at ([um [$box xMin]], [um [$box yMin]])"
    }
    lassign $stack lower upper
    set gap [expr { [$core yMax] - [[$upper getBBox] yMax] }]
    if { $gap < 0 || $gap > $pitch } {
      lappend findings "the $side stack ends [um $gap] um below the core's north edge, more than one M4 pitch"
    }
    # The stack keeps two M4 tracks between its SRAMs, since the upper one's lowest
    # pin would otherwise sit closer to the lower one's blockage than M4 spacing allows.
    set stack_gap [expr { [[$upper getBBox] yMin] - [[$lower getBBox] yMax] }]
    if { $stack_gap < 0 || $stack_gap > 2 * $pitch } {
      lappend findings "the $side SRAMs [$lower getName] and [$upper getName] are [um $stack_gap] um apart, not stacked within two M4 tracks"
    }
  }
}

if { $level == "btb" } {
  set counts [dict create btb_scanner 0 btb_bank 0]
  set bank_rows {}
  foreach macro $macros {
    set master [[$macro getMaster] getName]
    if { ![dict exists $counts $master] } {
      lappend findings "unexpected macro [$macro getName] ($master) at the top"
      continue
    }
    dict incr counts $master
    if { [$macro getOrient] != "R0" } {
      lappend findings "partition [$macro getName] is [$macro getOrient], not R0"
    }
    if { $master == "btb_bank" } {
      lappend bank_rows [[$macro getBBox] yMin]
    } else {
      set scanner_top [[$macro getBBox] yMax]
    }
  }
  if { [dict get $counts btb_scanner] != 1 || [dict get $counts btb_bank] != 4 } {
    lappend findings "the top holds [dict get $counts btb_scanner] scanner and [dict get $counts btb_bank] banks, not 1 and 4"
  } elseif { [llength [lsort -unique $bank_rows]] != 1 || [lindex $bank_rows 0] < $scanner_top } {
    lappend findings "the banks are not in one row above the scanner"
  }
}

# Pin sides
# Each rule is a name pattern, an edge and a stretch of that edge, and the first
# rule that matches a pin binds. A pin that no rule names fails.
proc pin_box { bterm } {
  set box {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set box [corners $shape]
    }
  }
  return $box
}

proc pin_edge { box } {
  set die [[ord::get_db_block] getDieArea]
  lassign $box x0 y0 x1 y1
  if { $y1 == [$die yMax] } { return north }
  if { $y0 == [$die yMin] } { return south }
  if { $x0 == [$die xMin] } { return west }
  if { $x1 == [$die xMax] } { return east }
  return inside
}

# Stretches along an edge, in dbu along x for the south and north edges and along
# y for the west and east edges. The middle is 10 um either side of the centre.
set middle_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
set stretches [dict create \
  any [list [expr { min([$die xMin], [$die yMin]) }] [expr { max([$die xMax], [$die yMax]) }]] \
  west_half [list [$die xMin] $middle_x] \
  east_half [list $middle_x [$die xMax]] \
  middle [list [expr { $middle_x - [dbu 10] }] [expr { $middle_x + [dbu 10] }]] \
  middle_third [list [expr { [$die xMin] + [$die dx] / 3 }] [expr { [$die xMax] - [$die dx] / 3 }]]]

switch $level {
  btb_bank {
    set west_inner [$core xMin]
    set east_inner [$core xMax]
    foreach macro $macros {
      set box [$macro getBBox]
      if { [$box xMin] == [$core xMin] } { set west_inner [$box xMax] }
      if { [$box xMax] == [$core xMax] } { set east_inner [$box xMin] }
    }
    dict set stretches between_stacks [list $west_inner $east_inner]
    set rules {
      {lookup_*      north between_stacks}
      {insert_*      south west_half}
      {sweep         south west_half}
      {result_*      south east_half}
      {scan_in*      south east_half}
      {scan_out*     south east_half}
      {clk           south middle}
      {rst_n         south middle}
      {scan_en       south middle}
      {test_mode     south middle}
    }
  }
  btb_scanner {
    set rules {
      {fill_stop     north middle_third}
      {fill_data*    south any}
      {fill_valid    south between_words}
      {fill_ready    south between_words}
      {fill_addr*    south between_words}
      {line_*        north middle_third}
      {slot_*        north middle_third}
      {cross_page*   north middle_third}
      {flush         north middle_third}
      {clk           north middle_third}
      {rst_n         north middle_third}
      {scan_en       north middle_third}
      {test_mode     north middle_third}
      {scan_in*      north middle_third}
      {scan_out*     north middle_third}
    }

    # Word order: every pin of fill_data word i lies west of every pin of word i+1
    set word_spans {}
    for { set word 0 } { $word < 16 } { incr word } {
      set low {}
      set high {}
      for { set bit [expr { 32 * $word }] } { $bit < 32 * $word + 32 } { incr bit } {
        set bterm [$block findBTerm "fill_data\[$bit\]"]
        if { $bterm == "NULL" || [set box [pin_box $bterm]] == {} } {
          continue
        }
        set x [lindex $box 0]
        if { $low == {} || $x < $low } { set low $x }
        if { $high == {} || $x > $high } { set high $x }
      }
      lappend word_spans [list $low $high]
    }
    for { set word 0 } { $word < 15 } { incr word } {
      set this [lindex $word_spans $word]
      set next [lindex $word_spans [expr { $word + 1 }]]
      if { [lindex $this 1] == {} || [lindex $next 0] == {} } {
        lappend findings "fill_data word $word or [expr { $word + 1 }] has no placed pin"
      } elseif { [lindex $this 1] >= [lindex $next 0] } {
        lappend findings "fill_data word $word reaches east of word [expr { $word + 1 }]"
      }
    }
    set between [list [lindex $word_spans 7 1] [lindex $word_spans 8 0]]
    dict set stretches between_words [expr { [lsearch $between {}] < 0 ? $between : {0 0} }]
  }
  btb {
    set bank_bottom {}
    set bank_top {}
    foreach macro $macros {
      set box [$macro getBBox]
      if { [[$macro getMaster] getName] == "btb_bank" } {
        set bank_bottom [$box yMin]
        set bank_top [$box yMax]
      } else {
        set scanner_top [$box yMax]
      }
    }
    if { $bank_top == {} || ![info exists scanner_top] } {
      lappend findings "the channels cannot be found, since a partition is missing"
      set bank_bottom [$die yMin]
      set bank_top [$die yMin]
      set scanner_top [$die yMin]
    }
    dict set stretches north_channel [list $bank_top [$die yMax]]
    dict set stretches south_channel [list $scanner_top $bank_bottom]
    set rules {
      {lookup_*      west north_channel}
      {clk           west south_channel}
      {rst_n         west south_channel}
      {pred_*        east any}
      {fill_*        south any}
      {reg_*         north any}
      {scan_en       north any}
      {test_mode     north any}
      {scan_in*      north any}
      {scan_out*     north any}
    }
  }
}

set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  if { $type == "POWER" || $type == "GROUND" } {
    continue
  }
  set rule {}
  foreach candidate $rules {
    if { [string match [lindex $candidate 0] $name] } {
      set rule $candidate
      break
    }
  }
  if { $rule == {} } {
    lappend findings "pin $name is not in the pin plan"
    continue
  }
  lassign $rule pattern edge stretch
  set box [pin_box $bterm]
  if { $box == {} } {
    lappend findings "pin $name is not placed"
    continue
  }
  set have [pin_edge $box]
  lassign [dict get $stretches $stretch] from to
  lassign $box x0 y0 x1 y1
  set along [expr { $edge == "west" || $edge == "east" ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2 }]
  if { $have != $edge } {
    incr misplaced
    lappend findings "pin $name is on the $have edge, the floorplan puts it on the $edge edge"
  } elseif { $along < $from || $along > $to } {
    incr misplaced
    lappend findings "pin $name at [um $along] um is outside the $stretch stretch ([um $from] to [um $to] um) of the $edge edge"
  }
}
puts "  pins [llength [$block getBTerms]] checked, $misplaced misplaced"

# Scan flops
# Every flop must be an SDFH scan flop (the DFF and SDF masters are the flops).
set flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match {DFF*} $master] || [string match {SDF*} $master] } {
    incr flops
    if { ![string match {SDFH*} $master] } {
      lappend plain "[$inst getName] ($master)"
    }
  }
}
puts "  flops $flops, [expr { $flops - [llength $plain] }] of them SDFH"
if { [llength $plain] } {
  lappend findings "[llength $plain] flops are not SDFH scan flops, such as [lrange $plain 0 2]"
}

# Scan chains
# Once chains are stitched: the chain count (bank 3, scanner 2, top 16),
# chain i runs from scan_in[i] to scan_out[i], every SDFH flop is on exactly one
# chain, no chain ends on a synchronizer's first stage, and at the top no chain is
# more than 10% above the mean. A chain is traced from SI pins through buffers,
# delay cells, inverters and lockup latches, and at the top through each
# partition from its scan_in pin to the scan_out pin of the same index.
proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc scan_loads { net } {
  set found {}
  foreach bterm [$net getBTerms] {
    if { [string match {scan_out*} [$bterm getName]] } {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if { [$master isBlock] } {
      if { [string match {scan_in*} $pin] } {
        lappend found [list block $inst $pin]
      }
    } elseif { [string match {SDFH*} [$master getName]] } {
      if { $pin == "SI" } {
        lappend found [list flop $inst]
      }
    } elseif { [regexp {^(BUF|HB|INV|DLL|DHL)} [$master getName]] } {
      set next [output_net $inst]
      if { $next != "NULL" } {
        lappend found {*}[scan_loads $next]
      }
    }
  }
  return $found
}

# Chains of one block: a dict from chain index to {flops last_flop end_pin}
# lengths gives each partition's chains, for the top
proc trace_chains { block lengths findings_name } {
  upvar $findings_name findings
  set chains [dict create]
  set seen [dict create]
  foreach bterm [$block getBTerms] {
    if { ![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index] } {
      continue
    }
    set net [$bterm getNet]
    set flops 0
    set last {}
    set end {}
    while { $net != "NULL" } {
      set loads [scan_loads $net]
      if { [llength $loads] != 1 } {
        lappend findings "[$block getName] chain $index: net [$net getName] leads to [llength $loads] scan loads, not 1"
        break
      }
      set load [lindex $loads 0]
      switch [lindex $load 0] {
        port {
          set end [lindex $load 1]
          set net NULL
        }
        flop {
          set inst [lindex $load 1]
          if { [dict exists $seen [$inst getName]] } {
            lappend findings "[$block getName] chain $index: [$inst getName] is on a chain twice"
            break
          }
          dict set seen [$inst getName] 1
          incr flops
          set last [$inst getName]
          set net [[$inst findITerm QN] getNet]
        }
        block {
          lassign $load kind inst pin
          set partition [[$inst getMaster] getName]
          regexp {\[([0-9]+)\]} $pin -> inner
          if { ![dict exists $lengths $partition $inner] } {
            lappend findings "[$block getName] chain $index: $partition chain $inner is not known"
            break
          }
          lassign [dict get $lengths $partition $inner] inner_flops inner_last
          incr flops $inner_flops
          set last "[$inst getName]/$inner_last"
          set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
        }
      }
    }
    if { $end != {} } {
      dict set chains $index [list $flops $last $end]
    }
  }
  return [list $chains [dict size $seen]]
}

proc stitched { block } {
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if { $si != "NULL" && [$si getNet] != "NULL" } {
      return 1
    }
  }
  return 0
}

set expected_chains [dict create btb_bank 3 btb_scanner 2 btb 16]
if { ![stitched $block] } {
  if { $::env(CHECK_CHAINS) == "required" } {
    lappend findings "no scan chain is stitched"
  } else {
    puts "FLOORPLAN NOTE: no scan chain is stitched yet, so chain count, balance and ends are not checked"
  }
} else {
  set lengths [dict create]
  if { $level == "btb" } {
    foreach {partition partition_odb} $::env(CHECK_PARTITION_ODBS) {
      if { ![file exists $partition_odb] } {
        lappend findings "cannot trace the chains of $partition, $partition_odb does not exist"
        continue
      }
      set partition_db [odb::dbDatabase_create]
      odb::read_db $partition_db $partition_odb
      set partition_block [[$partition_db getChip] getBlock]
      set partition_findings {}
      lassign [trace_chains $partition_block {} partition_findings] partition_chains
      foreach finding $partition_findings {
        lappend findings "in $partition_odb: $finding"
      }
      dict for {index chain} $partition_chains {
        dict set lengths $partition $index $chain
      }
    }
  }
  lassign [trace_chains $block $lengths findings] chains on_chains
  set want [dict get $expected_chains $level]
  if { [dict size $chains] != $want } {
    lappend findings "[dict size $chains] chains reach a scan_out, $want are planned"
  }
  if { $on_chains != $flops } {
    lappend findings "$on_chains of $flops flops are on a chain"
  }
  set total 0
  set longest 0
  foreach index [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $index] length last end
    puts "  chain $index: $length flops, ends at $end after $last"
    if { $end != "scan_out\[$index\]" } {
      lappend findings "chain $index from scan_in\[$index\] ends at $end"
    }
    if { [regexp -nocase {sync.*stage1} $last] } {
      lappend findings "chain $index ends on the synchronizer first stage $last"
    }
    incr total $length
    set longest [expr { max($longest, $length) }]
  }
  if { $level == "btb" && [dict size $chains] } {
    set mean [expr { double($total) / [dict size $chains] }]
    puts [format "  longest chain %d flops, mean %.1f, %.1f%% above" $longest $mean \
      [expr { 100.0 * ($longest / $mean - 1.0) }]]
    if { $longest > 1.10 * $mean } {
      lappend findings [format "the longest chain (%d flops) is more than 10%% above the mean (%.1f)" $longest $mean]
    }
  }
}

verdict FLOORPLAN $level $findings
