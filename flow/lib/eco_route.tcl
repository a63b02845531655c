# Routing repair on the routed database, run after eco.tcl in the flow variant "eco"
#
# What flavour swaps could not mend is mended here with cells and wires: a buffer half
# way along a net over the slew limit, double-width wires for a net that crosses a
# partition on a failing setup path or over the slew limit, and a hold buffer ahead of
# each endpoint still under the hold margin. Only the nets whose pins changed, the nets
# of the base route's last violations and the wires over the new cells are routed
# again. Every other signal wire is held FIXED for the router, so it stays as it was.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB)/eco_guards.tcl
source $::env(FLOW_LIB)/eco_wires.tcl
set base [file join [file dirname $::env(RESULTS_DIR)] base]
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $base/6_final.spef
}

# Slew misses, grouped by net
set slew_nets [dict create]
foreach pin [slew_violators] {
  dict lappend slew_nets [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
}
if { [dict size $slew_nets] == 0 && [sta::max_slew_violation_count] > 0 } {
  error "eco_route: [sta::max_slew_violation_count] slew violations, but none read from the report"
}
puts "eco_route: [dict size $slew_nets] nets with pins over the slew limit"

# Nets of setup misses
set setup_nets [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max 0] {
  foreach pin [[$path_end path] pins] {
    if { [get_property $pin is_register_clock] } {
      break
    }
    if { ![get_property $pin is_port] && ![sta::is_clock $pin] && [get_property $pin direction] eq "output" } {
      dict set setup_nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
}
puts "eco_route: [dict size $setup_nets] nets on paths that miss setup"

# Hold endpoints under the margin, with setup slack to spare
set hold_pins {}
foreach pin [failing_endpoints min $hold_margin 100] {
  if { [get_property $pin slack_max] > $setup_margin + 40 } {
    lappend hold_pins [get_full_name $pin]
  } else {
    puts "eco_route: [get_full_name $pin] under the hold margin, with too little setup slack for a buffer"
  }
}
puts "eco_route: [llength $hold_pins] endpoints under the hold margin get a buffer"

# Nets of the base route's violations
set drc_nets [dict create]
set drc_markers {}
set report [file join [file dirname $::env(REPORTS_DIR)] base 5_route_drc.rpt]
set stream [open $report]
set signal 0
foreach line [split [read $stream] "\n"] {
  if { [regexp {^\s*srcs:} $line] } {
    set signal 0
    foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if { $net == "NULL" } {
        error "eco_route: net $name of $report not found"
      }
      if { [$net getSigType] ni {POWER GROUND} } {
        dict set drc_nets $name 1
        set signal 1
      }
    }
  } elseif { $signal && [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
               $line all x1 y1 x2 y2 layer] } {
    # A short is reported once for each net it joins: one blockage serves it.
    set marker [list $layer $x1 $y1 $x2 $y2]
    if { $marker ni $drc_markers } {
      lappend drc_markers $marker
    }
  }
}
close $stream
puts "eco_route: [dict size $drc_nets] signal nets in the base route's violations"

if { [dict size $slew_nets] == 0 && [dict size $setup_nets] == 0 && [llength $hold_pins] == 0
     && [dict size $drc_nets] == 0 } {
  puts "eco_route: nothing to repair"
  exit
}

# Start point of the edit
set before [net_signatures $block]
set start_masters [dict create]
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
  dict set start_places [$inst getName] [$inst getLocation]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)

# Buffers and wide wires
# A slew buffer goes half way between the driver and the late loads. Where that point
# lies over a partition, no cell can stand there, and the net's wires are drawn twice
# as wide instead, which halves their resistance on M7 over the banks. A net of a
# setup miss gets the wide wires where it crosses a partition too.
create_ndr -name eco_wide -width {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend partitions [$inst getBBox]
  }
}

proc pin_xy { pin } {
  lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
  return [list $x $y]
}

proc over_partition { x y } {
  foreach box $::partitions {
    if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
      return 1
    }
  }
  return 0
}

# Midpoint between a net's driver and the given loads, or nothing for a port's net
proc midpoint { name pins } {
  set driver [lindex [get_pins -quiet -of_objects [get_nets $name] -filter "direction==output"] 0]
  if { $driver eq "" || ![llength $pins] } {
    return {}
  }
  lassign [pin_xy [get_full_name $driver]] dx dy
  set lx 0.0
  set ly 0.0
  foreach pin $pins {
    lassign [pin_xy $pin] x y
    set lx [expr { $lx + $x / double([llength $pins]) }]
    set ly [expr { $ly + $y / double([llength $pins]) }]
  }
  return [list [expr { round(($dx + $lx) / 2) }] [expr { round(($dy + $ly) / 2) }]]
}

set wide_nets [dict create]
dict for {name one} $setup_nets {
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction==input"] {
    lappend loads [get_full_name $pin]
  }
  set point [midpoint $name $loads]
  if { [llength $point] && [over_partition {*}$point] } {
    dict set wide_nets $name 1
  }
}
set count 0
dict for {name pins} $slew_nets {
  set point [midpoint $name $pins]
  if { ![llength $point] } {
    puts "eco_route: $name is driven by a port and left as it is"
    continue
  }
  if { [over_partition {*}$point] } {
    dict set wide_nets $name 1
    continue
  }
  lassign $point x y
  insert_buffer -load_pins [get_pins $pins] -buffer_cell BUFx4f_ASAP7_75t_SL \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_slew_$count -net_name eco_slew_net_$count
  puts "eco_route: $name buffered at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) for [llength $pins] loads"
  incr count
}
dict for {name one} $wide_nets {
  assign_ndr -ndr eco_wide -net $name
  puts "eco_route: $name crosses a partition, double-width wires"
}

# Hold buffers, at their endpoints
# The smallest delay cell gives more delay than BUFx2 in less area (16 against 15 ps
# at the fast corner, 31 against 28 at the slow one).
set count 0
foreach pin $hold_pins {
  lassign [pin_xy $pin] x y
  insert_buffer -load_pins [get_pins $pin] -buffer_cell HB1xp67_ASAP7_75t_R \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_hold_$count -net_name eco_hold_net_$count
  incr count
}

# Legal places for new cells, every other cell locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $start_masters $name]
       && [dict get $start_masters $name] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets routed again
set after [net_signatures $block]
set reroute [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { ![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name] } {
    dict set reroute $name 1
  }
}
foreach name [concat [dict keys $wide_nets] [dict keys $drc_nets]] {
  dict set reroute $name 1
}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_masters $name] || [dict get $start_masters $name] ne [[$inst getMaster] getName]
       || [dict get $start_places $name] ne [$inst getLocation] } {
    lappend moved $inst
  }
}
set neighbours [nets_over_cells $block $moved [dict keys $reroute]]
foreach name $neighbours {
  dict set reroute $name 1
}
foreach name [dict keys $reroute] {
  set wire [[$block findNet $name] getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco_route: [llength $moved] new or moved cells, [dict size $reroute] nets routed again\
  ([llength $neighbours] of them for wires over those cells)"

global_route -end_incremental -allow_congestion -congestion_iterations 5 -resistance_aware \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_route.rpt

# Every other wire held
# The router takes a wire as fixed from the type stored in each of its paths, so each
# held wire is written again with FIXED paths, and with ROUTED ones after the route.
set held {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [dict exists $reroute [$net getName]] } {
    continue
  }
  if { [$net getWire] != "NULL" } {
    wire_set_type [$net getWire] FIXED
    lappend held $net
  }
}
puts "eco_route: [llength $held] nets held"

# Blockages at the base route's markers
# The base route of run 18 left a short on M6 where a repeater's net ended on the east
# edge of bank 3, against the bank's supply pin, and the router put it back in every
# repair round. Each marker of a signal net gets a blockage on its layer, 0.5 um wider
# all round, for this route only, so that the net is drawn elsewhere.
set blockages {}
set margin 0.5
foreach marker $drc_markers {
  lassign $marker layer x1 y1 x2 y2
  lappend blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [ord::microns_to_dbu [expr { $x1 - $margin }]] [ord::microns_to_dbu [expr { $y1 - $margin }]] \
    [ord::microns_to_dbu [expr { $x2 + $margin }]] [ord::microns_to_dbu [expr { $y2 + $margin }]]]
}
puts "eco_route: [llength $blockages] blockages at the base route's markers"

# Detailed route in single steps
# The router's own schedule rips up every net with initial routing in its first
# rounds, FIXED or not, at the cost of a whole-die pass each. One incremental pass
# routes the new wires, then the schedule's repair rounds (DRC mode, rows 3 to 16
# and their later repeats) work only near violations. Arguments: size, offset, maze
# rounds, DRC cost, marker cost, fixed-shape cost, marker decay, rip-up mode (0 DRC,
# 3 incremental), follow guides.
detailed_route -single_step_dr -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
drt::step_dr 7 0 3 8 0 8 0.95 3 1
puts "eco_route: step 0, [detailed_route_num_drvs] violations"
set rows {
  {0 8 8 16} {-1 8 8 16} {-2 8 8 16} {-3 8 8 16} {-4 8 8 16} {-5 8 8 16} {-6 8 8 16}
  {0 8 16 24} {-1 8 16 24} {-2 8 16 24} {-3 8 16 24} {-4 8 16 24} {-5 8 16 32} {-6 8 16 32}
}
set step 1
foreach pass {1 2} {
  foreach row $rows {
    if { [detailed_route_num_drvs] == 0 } {
      break
    }
    lassign $row offset maze drc fixed
    drt::step_dr 7 $offset $maze [expr { $drc * $pass }] 32 [expr { $fixed * $pass }] 0.95 0 0
    puts "eco_route: step $step, [detailed_route_num_drvs] violations"
    incr step
  }
}
set violations [detailed_route_num_drvs]
drt::step_end
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
foreach net $held {
  if { [$net getWire] != "NULL" } {
    wire_set_type [$net getWire] ROUTED
  }
}
if { $violations } {
  error "eco_route: $violations router violations left"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_wires $block

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
