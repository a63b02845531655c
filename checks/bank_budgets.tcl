# Partition port budgets held against the flat timing of each placement
# Run by make check-bank-budgets (checks/checks.mk), one session for each partition,
# mode and corner.

set check_name BANK-BUDGETS
set partition $::env(CHECK_PARTITION)
set budget_file $::env(CHECK_BUDGETS)
if { ![file exists $budget_file] } {
  puts "$check_name FAIL: cannot run, $budget_file does not exist"
  exit 1
}

# Budgets
# read in a Tcl interpreter of their own by flow/lib/budgets.tcl, which the flow's
# budget views share: a constraint that it does not understand stops the check.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow lib budgets.tcl]
if { [catch { read_budgets $budget_file $::env(CHECK_MODE) } partition_budgets] } {
  puts "$check_name FAIL: cannot run, $partition_budgets"
  exit 1
}
foreach name {period uncertainty clock_ports held delays} {
  set partition_$name [dict get $partition_budgets $name]
}

proc port_match { patterns port } {
  return [budget_port_match $patterns $port]
}

proc budget { port side } {
  return [port_budget $::partition_budgets $port $side]
}

# Pin groups, as the plan lists them, and placements
set partitions {
  btb_bank {
    placements 4
    groups {
      insert_* {insert_* sweep}
      lookup_* {lookup_*}
      result_* {result_*}
      rst_n {rst_n}
      scan_in {scan_in*}
      scan_out {scan_out*}
    }
  }
  btb_scanner {
    placements 1
    groups {
      fill_* {fill_valid fill_addr* fill_data*}
      fill_ready {fill_ready}
      control {fill_stop flush line_hold}
      line {line_valid line_addr* slot_* cross_page*}
      rst_n {rst_n}
      scan_in {scan_in*}
      scan_out {scan_out*}
    }
  }
}
if { ![dict exists $partitions $partition] } {
  puts "$check_name FAIL: cannot run, no pin groups for $partition"
  exit 1
}
set groups [dict get $partitions $partition groups]
set placements [dict get $partitions $partition placements]

source [file join [file dirname [info script]] flat_design.tcl]

# Setup at the slow corner, hold at the fast one
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]

set findings {}
set top_period [get_property [get_clocks clk] period]
if { $partition_period == {} || abs($partition_period - $top_period) > 0.01 } {
  lappend findings "the partition's clk period ($partition_period) is not the top's ($top_period) in $mode mode"
}

# Worst time of the paths launched by clk at a pin, in ps: the latest arrival or
# earliest required time for setup, the reverse for hold. Clock paths and paths
# with no clock are left out, and so are required times that no check sets.
sta::worst_slack_cmd max
sta::find_requireds
proc pin_time { pin transition side kind } {
  set worst {}
  set later [expr { ($side == "max") == ($kind == "arrival") }]
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator $transition $side]
    while { [$paths has_next] } {
      set path [$paths next]
      set tag [$path tag]
      if { ![regexp {^\S+ \S+ \S+ clk [\^v]( |$)} $tag] || [string match {*(clock *} $tag] } {
        continue
      }
      set time [$path $kind]
      if { abs($time) > 1.0 } {
        continue
      }
      set time [sta::time_sta_ui $time]
      if { $worst == {} || ($later ? $time > $worst : $time < $worst) } {
        set worst $time
      }
    }
    $paths finish
  }
  return $worst
}

proc worse { side first second } {
  if { $first == {} } {
    return $second
  }
  if { $second == {} } {
    return $first
  }
  return [expr { $side == "max" ? max($first, $second) : min($first, $second) }]
}

# Mean clock arrival of an instance's registers, midway between early and late as
# the budgets' reference takes it. SRAMs and clock gates are not sinks of the tree.
proc mean_arrival { instance } {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    if { ![string match "$instance/*" [get_full_name $pin]] } {
      continue
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if { [string match fakeram* $cell] || [string match ICG* $cell] } {
      continue
    }
    set times [concat [clk_arrivals $pin min] [clk_arrivals $pin max]]
    if { [llength $times] } {
      set sum [expr { $sum + ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0 }]
      incr count
    }
  }
  if { $count == 0 } {
    return {}
  }
  return [expr { $sum / $count }]
}

# Placements of the partition
set instances {}
foreach cell [get_cells *] {
  if { [get_property $cell ref_name] == $partition } {
    lappend instances [get_full_name $cell]
  }
}
set instances [lsort $instances]
if { [llength $instances] != $placements } {
  lappend findings "[llength $instances] instances of $partition, $placements planned"
}

# Time outside the partition at each pin, as the input or output delay that the flat
# layout would need from the partition's constraints. A pin of the partition has no timing
# node of its own, so each time is read at the partition's cell next to it: an input at
# its loads inside the partition, an output at its driver, with the required time of the
# loads outside carried back along the wire. The short wire between that cell and
# the pin is then counted as the top's.
set rows {}
set held_timed {}
foreach instance $instances {
  set mean [mean_arrival $instance]
  if { $mean == {} } {
    lappend findings "no register of $instance has a clk arrival"
    continue
  }
  set worst [dict create]
  foreach {group patterns} $groups {
    dict set worst $group {}
  }
  foreach boundary [get_pins $instance/*] {
    set port [string range [get_full_name $boundary] [string length $instance/] end]
    if { [port_match $partition_clock_ports $port] } {
      continue
    }
    set inside {}
    set outside {}
    set iterator [[get_nets -of_objects $boundary] connected_pin_iterator]
    while { [$iterator has_next] } {
      set pin [$iterator next]
      if { [$pin is_hierarchical] } {
        continue
      }
      if { [string match "$instance/*" [get_full_name $pin]] } {
        lappend inside $pin
      } else {
        lappend outside $pin
      }
    }
    $iterator finish

    if { [get_property $boundary direction] == "input" } {
      set readings {}
      foreach pin $inside {
        if { [$pin is_load] } {
          foreach transition {rise fall} {
            set readings [worse $side $readings [pin_time $pin $transition $side arrival]]
          }
        }
      }
      set flat {}
      if { $readings != {} } {
        set flat [expr { $readings - $mean }]
      }
    } else {
      set readings {}
      foreach driver $inside {
        if { ![$driver is_driver] } {
          continue
        }
        foreach load $outside {
          if { ![$load is_load] } {
            continue
          }
          foreach transition {rise fall} {
            set required [pin_time $load $transition $side required]
            set arrival [pin_time $load $transition $side arrival]
            set start [pin_time $driver $transition $side arrival]
            if { $required != {} && $arrival != {} && $start != {} } {
              set readings [worse [dict get {max min min max} $side] $readings \
                [expr { $required - $arrival + $start }]]
            }
          }
        }
      }
      if { $readings == {} } {
        set flat {}
      } elseif { $side == "max" } {
        set flat [expr { $mean + $partition_period - [dict get $partition_uncertainty setup] - $readings }]
      } else {
        set flat [expr { $mean + [dict get $partition_uncertainty hold] - $readings }]
      }
    }

    if { [port_match $partition_held $port] } {
      if { $flat != {} } {
        lappend held_timed "$instance/$port"
      }
      continue
    }
    set budget [budget $port $side]
    if { $budget == {} } {
      lappend findings "$instance/$port has no $check budget in $budget_file"
      continue
    }
    lassign $budget direction value
    set group {}
    foreach {name patterns} $groups {
      if { [port_match $patterns $port] } {
        set group $name
        break
      }
    }
    if { $group == {} } {
      lappend findings "$instance/$port has a budget but is in no pin group"
      continue
    }
    if { $flat == {} } {
      lappend findings "$instance/$port has a $check budget but no path from clk through it in the flat design"
      continue
    }
    set margin [expr { $side == "max" ? $value - $flat : $flat - $value }]
    set current [dict get $worst $group]
    if { $current == {} || $margin < [lindex $current 3] } {
      dict set worst $group [list $direction $value $flat $margin $port]
    }
  }
  foreach {group patterns} $groups {
    set row [dict get $worst $group]
    if { $row != {} } {
      lappend rows [list $instance $group {*}$row]
    }
  }
  puts [format "  %s: mean clock arrival %.1f ps" $instance $mean]
}
if { [llength $held_timed] } {
  lappend findings "[llength $held_timed] pins that the partition's constraints hold by case analysis are timed in the flat design, [lindex $held_timed 0] first"
}
if { ![llength $rows] } {
  lappend findings "no pin of the partition was measured"
}

# Table
set table [open $::env(CHECK_REPORT) w]
puts $table "$partition budgets, $mode mode, $corner corner, $check: delays outside the partition (ps)"
puts $table "Budgets from $budget_file. Flat is the delay that the flat layout gives outside the partition."
puts $table [format "%-9s %-10s %-4s %7s %8s %8s  %s" instance group dir budget flat margin "worst pin"]
foreach row $rows {
  lassign $row instance group direction value flat margin port
  puts $table [format "%-9s %-10s %-4s %7.0f %8.1f %8.1f  %s" $instance $group $direction $value $flat $margin $port]
  if { $margin < 0 } {
    lappend findings [format "%s %s %s margin %.1f ps at %s (budget %.0f ps, flat %.1f ps)" \
      $instance $group $check $margin $port $value $flat]
  }
}
close $table
puts [exec cat $::env(CHECK_REPORT)]

verdict $check_name "$partition, $mode mode, $corner corner" $findings
