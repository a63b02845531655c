# Delays on the core clock trunk, then the common post-tree step

# Internal insertion delay of each partition at SS (ps), read from its final database
source [file join [file dirname [info script]] partitions.tcl]
set block [ord::get_db_block]
set insertion [partition_insertions]

set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_arrival { iterm } {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

proc mean_arrival { iterms } {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr { $sum + [clock_arrival $iterm] }]
  }
  return [expr { $sum / [llength $iterms] }]
}

proc clock_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Registers below a net, through buffers but not through clock gates
proc clock_registers { net } {
  set registers {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [string match BUF* [$master getName]] } {
      # The tree builder can leave a buffer without a load.
      set output [[[$iterm getInst] findITerm Y] getNet]
      if { $output != "NULL" } {
        set registers [concat $registers [clock_registers $output]]
      }
    } elseif { ![string match ICG* [$master getName]] && ![$master isBlock] } {
      lappend registers $iterm
    }
  }
  return $registers
}

# Trunk buffers and group roots above a pin, nearest first
# Each of them can take a delay that its whole subtree shares.
proc clock_ancestors { iterm } {
  set ancestors {}
  set driver [clock_driver [$iterm getNet]]
  while { $driver != "NULL" } {
    set name [$driver getName]
    if { [regexp {^clk_trunk_(center|[0-9]+)$} $name] } {
      break
    }
    if { [regexp {^(clone_[0-9]+_)?clk_(trunk|gate|leaf)_} $name] } {
      lappend ancestors $name
    }
    set driver [clock_driver [[$driver findITerm A] getNet]]
  }
  return $ancestors
}

# Branches
# A branch ends at a partition's tap buffer, at a root of registers or at a clock
# gate. Its arrival is that of the partition's pin plus its insertion delay, or the
# mean over the registers below it. The tree builder may clone a root, and a clone
# is a branch of its own.
proc clock_branches { insertion } {
  set block [ord::get_db_block]
  set branches {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [string match clk_tap_* $name] } {
      foreach pin [[[$inst findITerm Y] getNet] getITerms] {
        if { [$pin isInputSignal] } {
          set partition [[[$pin getInst] getMaster] getName]
          set arrival [expr { [clock_arrival $pin] + [dict get $insertion $partition] }]
        }
      }
      lappend branches [list $name [$inst findITerm A] $arrival]
    } elseif { [regexp {^(clone_[0-9]+_)?clk_leaf_} $name] } {
      set registers [clock_registers [[$inst findITerm Y] getNet]]
      lappend branches [list $name [$inst findITerm A] [mean_arrival $registers]]
    } elseif { [string match ICG* [[$inst getMaster] getName]] } {
      set registers [clock_registers [[$inst findITerm GCLK] getNet]]
      lappend branches [list $name [$inst findITerm CLK] [mean_arrival $registers]]
    }
  }
  return $branches
}

# Delay chain in front of a pin
proc delay_pin { iterm stages master index } {
  set block [ord::get_db_block]
  lassign [[$iterm getInst] getLocation] x y
  for { set stage 0 } { $stage < $stages } { incr stage } {
    set name clk_delay_${index}_$stage
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    set feed [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $feed
    set iterm [$buffer findITerm A]
  }
}

# Branches that arrive early once routed
# CLOCK_BRANCH_EARLY gives each by name with the ps that the balance takes off its
# estimated arrival.
set early {}
if { [info exists ::env(CLOCK_BRANCH_EARLY)] } {
  set early $::env(CLOCK_BRANCH_EARLY)
}
foreach {name offset} $early {
  if { [$block findInst $name] == "NULL" } {
    error "CLOCK_BRANCH_EARLY names $name, which is not a clock branch"
  }
}
proc early_branches { branches early } {
  set moved {}
  foreach branch $branches {
    lassign $branch name iterm arrival
    if { [dict exists $early $name] } {
      set arrival [expr { $arrival - [dict get $early $name] }]
    }
    lappend moved [list $name $iterm $arrival]
  }
  return $moved
}

# Balance
# Every branch is delayed up to the latest one. A common buffer above several
# branches first takes what its earliest descendant needs, and each branch the rest
# in a later round. A stage of BUFx2 gives about 20 ps, less as the first stage at
# the end of a long wire, whose slew it sharpens. Stages are counted at 20 ps and
# rounded down, since a stage too many cannot be taken back, and only the last
# rounds round a branch's own remainder up.
set stage_delay 20.0
set index 0
set target ""
for { set round 0 } { $round < 8 } { incr round } {
  set branches [early_branches [clock_branches $insertion] $early]
  set latest [dict create]
  set ancestors [dict create]
  foreach branch $branches {
    lassign $branch name iterm arrival
    dict set latest $name $arrival
    dict set ancestors $name [clock_ancestors $iterm]
    foreach node [dict get $ancestors $name] {
      if { ![dict exists $latest $node] || [dict get $latest $node] < $arrival } {
        dict set latest $node $arrival
      }
    }
  }
  if { $target == "" } {
    set target -1e9
    foreach branch $branches {
      lassign $branch name iterm arrival
      if { $arrival > $target } {
        set target $arrival
        set latest_branch $name
      }
    }
    puts [format "Clock balance target %.1f ps, set by %s" $target $latest_branch]
  }

  set padded {}
  set inserted 0
  foreach branch $branches {
    lassign $branch name iterm
    foreach node [concat [lreverse [dict get $ancestors $name]] [list $name]] {
      if { [lsearch -exact $padded $node] >= 0 } {
        break
      }
      set round_up [expr { $node == $name && $round >= 4 ? 0.4 : 0.0 }]
      set stages [expr { int(($target - [dict get $latest $node]) / $stage_delay + $round_up) }]
      if { $stages > 0 } {
        set pin [expr { $node == $name ? $iterm : [[$block findInst $node] findITerm A] }]
        delay_pin $pin $stages $delay_master $index
        lappend padded $node
        incr index
        incr inserted $stages
        break
      }
    }
  }
  puts "Clock balance round $round: $inserted delay stages"
  if { $inserted > 0 } {
    detailed_placement
    estimate_parasitics -placement
  } elseif { $round >= 4 } {
    break
  }
}

# Report
foreach branch [clock_branches $insertion] {
  puts [format "Clock branch %-40s %7.1f ps" [lindex $branch 0] [lindex $branch 2]]
}
set registers {}
foreach net [$block getNets] {
  if { [regexp {^(clonenet_[0-9]+_)?clk_leaf_[a-z0-9_]+_clk$} [$net getName]] } {
    set registers [concat $registers [clock_registers $net]]
  }
}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set registers [concat $registers [clock_registers [[$inst findITerm GCLK] getNet]]]
  }
}
set arrivals {}
foreach iterm $registers {
  lappend arrivals [clock_arrival $iterm]
}
set arrivals [lsort -real $arrivals]
puts [format "Core clock at the top's registers: %d, %.1f min, %.1f mean, %.1f max ps" \
  [llength $arrivals] [lindex $arrivals 0] [mean_arrival $registers] [lindex $arrivals end]]

# Supplies of the trunk and tree
# global_connect skips cells that are marked untouched (ODB-0383), so the clock
# cells get their supply pins before they are marked.
global_connect

# Clock cells kept as balanced
# The repair in clock.tcl swaps cells to a faster threshold voltage by slack, and it
# took trunk, delay and tree buffers and 7 clock gates to SLVT, which spread the
# registers' arrivals from 29 to 65 ps. Every buffer and gate that drives a clock
# net is therefore left to it untouched.
foreach inst [$block getInsts] {
  if { ![regexp {^(BUF|ICG)} [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL"
         && [[$iterm getNet] getSigType] == "CLOCK" } {
      $inst setDoNotTouch true
    }
  }
}

source $::env(FLOW_LIB)/clock.tcl
