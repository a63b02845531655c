# Repair on the routed database (ECO), run in the flow variant "eco"
#
# Reads the base variant's final database with its extracted parasitics and repairs it
# by threshold-voltage swaps alone. ASAP7's flavours of a cell differ only in their
# implant layers, so no pin moves and every wire stays as it was; the parasitics read
# here remain the layout's own.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB)/eco_guards.tcl
set base [file join [file dirname $::env(RESULTS_DIR)] base]
load_design ../base/6_final.odb ../base/6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Parasitics
# ASAP7 has one extraction rule set, so the final report's SPEF serves every corner.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $base/6_final.spef
}

proc eco_report { label } {
  puts "eco: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}
eco_report "before repair"

# Flavours
proc flavour { master } {
  set suffix ""
  regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] all suffix
  return $suffix
}

proc swap_flavour { inst suffix } {
  set master [[ord::get_db] findMaster "[footprint [$inst getMaster]]_ASAP7_75t_$suffix"]
  if { $master == "NULL" || $master == [$inst getMaster] } {
    return 0
  }
  set untouched [$inst isDoNotTouch]
  $inst setDoNotTouch false
  $inst swapMaster $master
  $inst setDoNotTouch $untouched
  return 1
}

# Timing reports name instances without the database's escapes
proc find_inst { block name } {
  return [$block findInst [string map {[ \\[ ] \\]} $name]]
}

set start_footprints [dict create]
foreach inst [$block getInsts] {
  dict set start_footprints [$inst getName] [footprint [$inst getMaster]]
}

# Port registers' clock
# Sign-off holds every register on a port path within 5% of the period of the mean
# clock arrival over the level's registers. The north channel's groups, fed through
# about 380 um of trunk, arrived up to 76.9 ps early on the routed layout (runs/10),
# where clock_taps.tcl had balanced them on the placement's estimate. An early
# group's buffers are swapped to the regular threshold voltage, first the group
# itself, then the feed above it where every group below that feed is early too.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set window [expr { 0.05 * [get_property [get_clocks clk] period] }]
set slow [lindex $::env(CORNERS) 0]

set port_registers [dict create]
foreach port [get_ports -filter "direction==input"] {
  foreach pin [get_pins -quiet [sta::get_fanout -from $port -endpoints_only -flat]] {
    dict set port_registers [get_name [get_cells -of $pin]] 1
  }
}
foreach port [get_ports -filter "direction==output"] {
  foreach pin [get_pins -quiet [sta::get_fanin -to $port -startpoints_only -flat]] {
    dict set port_registers [get_name [get_cells -of $pin]] 1
  }
}

proc clock_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Clock buffers from a cell up to the trunk, the cell first
proc clock_chain { cell } {
  set chain {}
  while { $cell != "NULL" && ![regexp {^clk_trunk_} [$cell getName]] } {
    lappend chain $cell
    set input [$cell findITerm A]
    if { $input == "NULL" } {
      break
    }
    set cell [clock_driver [$input getNet]]
  }
  return $chain
}

# Clock buffers from a register's group root up to the trunk, the root first
proc feed_chain { block register } {
  set chain [clock_chain [clock_driver [[[find_inst $block $register] findITerm CLK] getNet]]]
  set index 0
  foreach cell $chain {
    if { [regexp {^(clone_[0-9]+_)?clk_leaf_} [$cell getName]] } {
      return [lrange $chain $index end]
    }
    incr index
  }
  return {}
}

# Clock buffers below a net, through buffers only
# The tree builder can leave a buffer without a load (run 29), whose output has no net.
proc clock_buffers_below { net } {
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm getIoType] == "INPUT" && [string match BUF* [[$inst getMaster] getName]] } {
      lappend buffers $inst
      set output [[$inst findITerm Y] getNet]
      if { $output != "NULL" } {
        set buffers [concat $buffers [clock_buffers_below $output]]
      }
    }
  }
  return $buffers
}

# Offset of each group's earliest port register before the mean (ps), and each feed
# buffer's groups
proc early_groups { block port_registers slow } {
  lassign [::clock_arrival::measure clk] name latencies means
  set mean [dict get $means $slow]
  set offsets [dict create]
  set chains [dict create]
  dict for {pin corners} $latencies {
    set register [get_name [$pin instance]]
    if { ![dict exists $port_registers $register] } {
      continue
    }
    set chain [feed_chain $block $register]
    if { ![llength $chain] } {
      continue
    }
    set root [[lindex $chain 0] getName]
    set offset [expr { ($mean - [dict get $corners $slow]) * 1e12 }]
    if { ![dict exists $offsets $root] || [dict get $offsets $root] < $offset } {
      dict set offsets $root $offset
    }
    dict set chains $root $chain
  }
  return [list [expr { $mean * 1e12 }] $offsets $chains]
}

# Core clock branches, balanced on the routed layout (eco_clock.tcl)
if { [info exists ::env(ECO_CLOCK_BALANCE)] && $::env(ECO_CLOCK_BALANCE) ne "" } {
  source $::env(ECO_CLOCK_BALANCE)
  eco_report "after the clock balance"
}

# Port registers' groups that are still early
for { set round 0 } { $round < 3 } { incr round } {
  lassign [early_groups $block $port_registers $slow] mean offsets chains
  set swapped 0
  set early {}
  dict for {root offset} $offsets {
    if { $offset > 0.5 * $window } {
      lappend early $root
    }
  }
  puts [format "eco: clock round %d, mean %.1f ps, %d groups over half the window early" \
    $round $mean [llength $early]]
  foreach root $early {
    puts [format "eco:   %s %.1f ps early" $root [dict get $offsets $root]]
    set inst [$block findInst $root]
    if { $round == 0 } {
      set cells [concat [list $inst] [clock_buffers_below [[$inst findITerm Y] getNet]]]
    } else {
      set cells {}
      foreach feed [lrange [dict get $chains $root] 1 end] {
        set all_early 1
        dict for {other chain} $chains {
          if { [lsearch -exact $chain $feed] >= 0 && [lsearch -exact $early $other] < 0 } {
            set all_early 0
          }
        }
        if { $all_early } {
          lappend cells $feed
        }
      }
    }
    foreach cell $cells {
      incr swapped [swap_flavour $cell R]
    }
  }
  puts "eco: clock round $round, $swapped clock buffers swapped to the regular threshold voltage"
  if { $swapped == 0 } {
    break
  }
}

set slower [dict create SL L L R]
set faster [dict create R L L SL]

# Swaps that must not cost the other side
# The cell nearest the endpoint of a hold miss that can take a slower flavour takes
# it, and the driver of a slew miss a faster one, each undone if the other side's
# total negative slack got worse, or its worst slack got worse and below that side's
# margin.
proc driver_of { pin } {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    return [sta::sta_to_db_inst [$driver instance]]
  }
  return NULL
}

proc swap_unless_worse { inst suffix side } {
  set floor [expr { ($side eq "max" ? $::setup_margin : $::hold_margin) * 1e-12 }]
  set from [flavour [$inst getMaster]]
  set before [sta::worst_slack_cmd $side]
  set before_total [sta::total_negative_slack_cmd $side]
  if { ![swap_flavour $inst $suffix] } {
    return 0
  }
  if { ([sta::worst_slack_cmd $side] < $before && [sta::worst_slack_cmd $side] < $floor)
       || [sta::total_negative_slack_cmd $side] < $before_total } {
    swap_flavour $inst $from
    return 0
  }
  return 1
}

# Cells of a path's data side, from its endpoint back to its startpoint
proc data_path_cells { endpoint delay } {
  sta::redirect_string_begin
  report_checks -path_delay $delay -to $endpoint -fields {} -digits 1
  set text [sta::redirect_string_end]
  set cells {}
  set data 0
  foreach line [split $text "\n"] {
    if { [regexp {data arrival time} $line] } {
      break
    }
    if { [regexp {^\s*[-0-9.]+\s+[-0-9.]+\s+[v^]\s+(\S+)/(\S+)\s+\((\S+)\)} $line all inst pin master] } {
      if { $pin in {CLK clk} } {
        set data 1
      }
      if { $data && [lsearch -exact $cells $inst] < 0 } {
        lappend cells $inst
      }
    }
  }
  return [lreverse $cells]
}

# Setup
# The resizer's own swaps are not used: in this session they either crash in the
# global router's callback or, with an incremental global route started for that
# callback, leave 514 nets without wires (runs/10). Each failing endpoint's data path
# takes the fastest flavour, cell by cell from its start, until the endpoint has the
# setup margin.
proc repair_setup_by_flavour { block } {
  for { set round 0 } { $round < 4 } { incr round } {
    set endpoints [failing_endpoints max $::setup_margin 1000]
    set swapped 0
    foreach endpoint $endpoints {
      foreach name [lreverse [data_path_cells $endpoint max]] {
        if { [get_property $endpoint slack_max] >= $::setup_margin } {
          break
        }
        set inst [find_inst $block $name]
        if { $inst == "NULL" || [flavour [$inst getMaster]] ni {L R} } {
          continue
        }
        incr swapped [swap_unless_worse $inst SL min]
      }
    }
    puts "eco: setup round $round, [llength $endpoints] endpoints under $::setup_margin ps, $swapped cells swapped to SL"
    if { $swapped == 0 } {
      break
    }
  }
}
repair_setup_by_flavour $block

# Hold
for { set round 0 } { $round < 3 } { incr round } {
  set swapped 0
  foreach endpoint [failing_endpoints min $::hold_margin 50] {
    foreach name [data_path_cells $endpoint min] {
      set inst [find_inst $block $name]
      if { $inst == "NULL" } {
        continue
      }
      set from [flavour [$inst getMaster]]
      if { [dict exists $slower $from] && [swap_unless_worse $inst [dict get $slower $from] max] } {
        incr swapped
        break
      }
    }
  }
  puts "eco: hold round $round, $swapped cells swapped to a slower flavour"
  if { $swapped == 0 } {
    break
  }
}

# Partition taps
# A setup miss from a port into a partition's input pin is the partition tap's
# arrival against the port's budget. The tap and then the delay buffers above it take
# a slower flavour, one at a time, while the total negative slack improves, the worst
# setup slack gets no worse and hold stays as it was.
proc worst_partition_miss { } {
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -slack_max 0 -sort_by_slack] {
    set inst [sta::sta_to_db_inst [[[$path_end vertex] pin] instance]]
    if { $inst != "NULL" && [[$inst getMaster] isBlock] } {
      return $inst
    }
  }
  return NULL
}

for { set round 0 } { $round < 6 } { incr round } {
  set inst [worst_partition_miss]
  if { $inst == "NULL" } {
    break
  }
  set setup [sta::worst_slack_cmd max]
  set total [sta::total_negative_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set kept 0
  foreach cell [clock_chain [clock_driver [[$inst findITerm clk] getNet]]] {
    set from [flavour [$cell getMaster]]
    if { ![dict exists $slower $from] || ![swap_flavour $cell [dict get $slower $from]] } {
      continue
    }
    set new_setup [sta::worst_slack_cmd max]
    set new_total [sta::total_negative_slack_cmd max]
    set new_hold [sta::worst_slack_cmd min]
    if { $new_total > $total && $new_setup >= $setup && $new_hold >= min($hold, 0) } {
      puts "eco: [$cell getName] above [$inst getName] swapped from $from to [dict get $slower $from]"
      set kept 1
      break
    }
    swap_flavour $cell $from
    puts [format "eco: %s left as it was: setup %.1f ps, total %.1f ps, hold %.1f ps with it" \
      [$cell getName] [expr { $new_setup * 1e12 }] [expr { $new_total * 1e12 }] [expr { $new_hold * 1e12 }]]
  }
  if { !$kept } {
    break
  }
}

# Setup again, on the taps' new arrivals
repair_setup_by_flavour $block

# Slew
for { set round 0 } { $round < 3 } { incr round } {
  set swapped 0
  foreach pin [slew_violators] {
    set driver [driver_of $pin]
    if { $driver == "NULL" } {
      continue
    }
    set from [flavour [$driver getMaster]]
    if { [dict exists $faster $from] } {
      incr swapped [swap_unless_worse $driver [dict get $faster $from] min]
    }
  }
  puts "eco: slew round $round, $swapped drivers swapped to a faster flavour"
  if { $swapped == 0 } {
    break
  }
}
eco_report "after repair"

check_footprints $block $start_footprints
check_wires $block

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/5_route.sdc
