# Trial of runs/14: the page table as an array in a channel, ahead of global placement
# Entries are columns and page bits rows, so that each lane page bit runs along its
# own row and each entry's match is gathered in its own column. The entry flops are
# fixed; with PAGE_TABLE_FENCE every cell of the table (kept as a module in
# synthesis) is fenced to the array's box as well, and with PAGE_TABLE_POINTERS T3's
# pointer registers are fixed under the array.

set block [ord::get_db_block]
set die [$block getDieArea]
set banks_low [$die yMax]
set banks_high 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master == "btb_scanner" } {
    set scanner_top [[$inst getBBox] yMax]
  } elseif { $master == "btb_bank" } {
    set banks_low [expr { min($banks_low, [[$inst getBBox] yMin]) }]
    set banks_high [expr { max($banks_high, [[$inst getBBox] yMax]) }]
  }
}
if { $::env(PAGE_TABLE_CHANNEL) == "north" } {
  set channel [list $banks_high [$die yMax]]
} else {
  set channel [list $scanner_top $banks_low]
}
lassign $::env(PAGE_TABLE_SPAN) span_west span_east
set span_west [ord::microns_to_dbu $span_west]
set span_east [ord::microns_to_dbu $span_east]

# whole rows of the channel over the span, south to north
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= [lindex $channel 0] && [$box yMax] <= [lindex $channel 1] \
    && [$box xMin] <= $span_west && [$box xMax] >= $span_east } {
    lappend rows [list [$box yMin] $row]
  }
}
set rows [lsort -integer -index 0 $rows]
set bits 36
set entries 32
if { [llength $rows] < $bits } {
  error "page_table.tcl: the channel has [llength $rows] whole rows for $bits page bits"
}
set first_row [expr { ([llength $rows] - $bits) / 2 }]
set row_box [[lindex [lindex $rows 0] 1] getBBox]
set site_width [[[lindex [lindex $rows 0] 1] getSite] getWidth]
set row_x [$row_box xMin]
set pitch [expr { (($span_east - $span_west) / $entries / $site_width) * $site_width }]
set west [expr { $row_x + (($span_west - $row_x) / $site_width) * $site_width }]

# Fixed cells in the rows (taps), with two sites of padding on each side
set padding [expr { 2 * $site_width }]
array set ::taken {}
foreach inst [$block getInsts] {
  if { [$inst isFixed] && ![[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend ::taken([$box yMin]) [list [expr { [$box xMin] - $padding }] [expr { [$box xMax] + $padding }]]
  }
}

# Fixes a cell in a row at the first site from x that no tap takes, and returns
# the site's x (the flow sources this file inside a procedure, hence ::taken)
proc fix_in_row { inst x y row } {
  set row_x [[$row getBBox] xMin]
  set site_width [[$row getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  if { [info exists ::taken($y)] } {
    foreach span [lsort -integer -index 0 $::taken($y)] {
      lassign $span low high
      if { $x < $high && $x + $width > $low } {
        set x [expr { $row_x + (($high - $row_x + $site_width - 1) / $site_width) * $site_width }]
      }
    }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return $x
}

# Entry flops
set placed 0
for { set entry 0 } { $entry < $entries } { incr entry } {
  set x [expr { $west + $entry * $pitch }]
  for { set bit 0 } { $bit < $bits } { incr bit } {
    set name [format {page_table/entry\[%d\].page\[%d\]$_DFF_P_} $entry $bit]
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      error "page_table.tcl: no flop $name"
    }
    lassign [lindex $rows [expr { $first_row + $bit }]] y row
    fix_in_row $inst $x $y $row
    incr placed
  }
}

# Pointer registers of T3, where asked
# The pointers of the issue register and the skid take the table's match and
# victim pointers in the cycle of the compare, while the rest of T3 lies at the
# scanner's outputs. They are fixed in the free row under the array, at its middle,
# so that the compare-to-pointer path does not come back down to T3.
set pointer_flops {}
foreach slot [expr { $::env(PAGE_TABLE_POINTERS) ? {0 1 2 3} : {} }] {
  foreach bit {0 1 2 3 4} {
    lappend pointer_flops [format {insert_scheduler.insert_slots\[%d\]} [expr { 22 * $slot + $bit }]]
    lappend pointer_flops [format {insert_scheduler.held_pointer\[%d\]} [expr { 5 * $slot + $bit }]]
  }
}
set pointer_row [lindex $rows [expr { $first_row > 0 ? $first_row - 1 : $first_row + $bits }]]
lassign $pointer_row y row
set x [expr { $row_x + ((($span_west + $span_east) / 2 - [llength $pointer_flops] * 1350 / 2 - $row_x) / $site_width) * $site_width }]
array set flop_by_register {}
foreach inst [$block getInsts] {
  set flop_by_register([lindex [split [$inst getName] "\$"] 0]) $inst
}
set pointers_placed 0
foreach prefix $pointer_flops {
  if { ![info exists flop_by_register($prefix)] } {
    error "page_table.tcl: no flop $prefix"
  }
  set inst $flop_by_register($prefix)
  set x [expr { [fix_in_row $inst $x $y $row] + [[$inst getMaster] getWidth] }]
  incr pointers_placed
}
puts "page_table.tcl: $pointers_placed pointer flops of T3 in the row at y = [ord::dbu_to_microns $y] um"

# Fence of the whole table, where asked
set members 0
if { $::env(PAGE_TABLE_FENCE) } {
  set fence_low [lindex [lindex $rows 0] 0]
  set fence_high [expr { [lindex [lindex $rows end] 0] + [$row_box dy] }]
  set region [odb::dbRegion_create $block page_table]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $span_west $fence_low $span_east $fence_high
  set group [odb::dbGroup_create $region page_table]
  foreach inst [$block getInsts] {
    if { [string match "page_table/*" [$inst getName]] } {
      $group addInst $inst
      incr members
    }
  }
}
puts "page_table.tcl: $placed entry flops in $entries columns of [ord::dbu_to_microns $pitch] um from x = [ord::dbu_to_microns $west] um in the $::env(PAGE_TABLE_CHANNEL) channel, rows $first_row to [expr { $first_row + $bits - 1 }] of [llength $rows]; $members cells fenced to x = [ord::dbu_to_microns $span_west] to [ord::dbu_to_microns $span_east] um"
