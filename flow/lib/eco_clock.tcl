# Core clock branches balanced on the routed layout, by flavour swaps (eco.tcl)
#
# clock_taps.tcl balances the top's branches on the placement's estimate. On the
# routed layout of runs/17 the top's own groups then arrived from 476 to 546 ps at
# SS, the taps of banks 2 and 3 came 28 ps after bank 0's, and the flat clock skew was
# 127.6 ps against 100. Here each branch's mean latest arrival is read with the
# extracted parasitics: a group of the top's registers below a leaf root or a clock
# gate, or a partition's tap, whose arrival is the pin's plus the partition's own
# insertion (partition_query.tcl, mean latest arrival). A branch more than
# ECO_CLOCK_TOLERANCE ps before the middle of the spread takes a slower flavour on
# the cells that serve it alone (its root, the buffers below it and the delay stages
# in front of it), and one after it a faster flavour, one flavour step a round. Swaps
# move no pin, so the routed wires stay as they are.
#
# Sourced by eco.tcl once the parasitics are read (ECO_CLOCK_BALANCE names this
# file, so that the stage's stamp counts it); uses eco.tcl's flavour and clock-tree
# procedures.

source [file join [file dirname $::env(DESIGN_CONFIG)] partitions.tcl]

# The branch root above a register's clock pin: a leaf root of clock_taps.tcl or a
# clock gate, through the tree builder's buffers; NULL for another clock
proc eco_clock_root { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    set inst [clock_driver $net]
    if { $inst == "NULL" } {
      return NULL
    }
    set master [[$inst getMaster] getName]
    if { [regexp {^(clone_[0-9]+_)?clk_leaf_} [$inst getName]] || [string match ICG* $master] } {
      return $inst
    }
    if { ![string match BUF* $master] } {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Cells that serve one branch alone, as units that are swapped together: each delay
# stage of clock_taps.tcl in front of the root while it drives nothing else (the
# nearest first), then the root, then all buffers below the root at once, so that the
# branch's own registers keep their spread
proc eco_clock_units { root } {
  set gate [string match ICG* [[$root getMaster] getName]]
  set output [expr { $gate ? "GCLK" : "Y" }]
  set input [expr { $gate ? "CLK" : "A" }]
  set units {}
  set net [[$root findITerm $input] getNet]
  while { 1 } {
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    set driver [clock_driver $net]
    if { $loads != 1 || $driver == "NULL" || ![string match clk_delay_* [$driver getName]] } {
      break
    }
    lappend units [list $driver]
    set net [[$driver findITerm A] getNet]
  }
  lappend units [list $root]
  set below [clock_buffers_below [[$root findITerm $output] getNet]]
  if { [llength $below] } {
    lappend units $below
  }
  return $units
}

# Branches: name -> {clock pins, offset (ps), units}. A partition's branch is its
# clock pin, offset by the partition's own insertion.
proc eco_clock_branches { insertion } {
  set block [ord::get_db_block]
  set pins [dict create]
  set roots [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    set root [eco_clock_root $iterm]
    if { $root == "NULL" } {
      continue
    }
    dict set roots [$root getName] $root
    dict lappend pins [$root getName] $pin
  }
  set branches [dict create]
  dict for {name root} $roots {
    dict set branches $name [list [dict get $pins $name] 0.0 [eco_clock_units $root]]
  }
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set iterm [$inst findITerm clk]
    set tap [clock_driver [$iterm getNet]]
    if { $tap == "NULL" } {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/clk"]
    dict set branches [$inst getName] [list [list $pin] \
      [dict get $insertion [[$inst getMaster] getName]] [eco_clock_units $tap]]
  }
  return $branches
}

proc eco_clock_mean { pins offset } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $sum / [llength $pins] + $offset }]
}

proc eco_clock_swap_unit { unit steps } {
  set undo {}
  foreach cell $unit {
    set from [flavour [$cell getMaster]]
    if { [dict exists $steps $from] && [swap_flavour $cell [dict get $steps $from]] } {
      lappend undo [list $cell $from]
    }
  }
  return $undo
}

proc eco_clock_spread { branches } {
  set means {}
  dict for {name branch} $branches {
    lassign $branch pins offset
    lappend means [eco_clock_mean $pins $offset]
  }
  return [list [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}

# Each branch away from the middle takes a flavour step unit by unit, while that
# brings its mean nearer the middle; a unit that overshoots further than the branch
# stood is swapped back.
proc eco_clock_balance { } {
  set insertion [partition_insertions]
  set tolerance $::env(ECO_CLOCK_TOLERANCE)
  set slower [dict create SL L L R]
  set faster [dict create R L L SL]
  set branches [eco_clock_branches $insertion]
  for { set round 0 } { $round < $::env(ECO_CLOCK_ROUNDS) } { incr round } {
    lassign [eco_clock_spread $branches] low high
    set middle [expr { ($low + $high) / 2 }]
    puts [format "eco: clock balance round %d, %d branches, means %.1f to %.1f ps" \
      $round [dict size $branches] $low $high]
    if { $high - $low <= 2 * $tolerance } {
      break
    }
    set swapped 0
    dict for {name branch} $branches {
      lassign $branch pins offset units
      set mean [eco_clock_mean $pins $offset]
      if { abs($mean - $middle) <= $tolerance } {
        continue
      }
      set steps [expr { $mean < $middle ? $slower : $faster }]
      set start $mean
      set count 0
      foreach unit $units {
        set undo [eco_clock_swap_unit $unit $steps]
        if { ![llength $undo] } {
          continue
        }
        set next [eco_clock_mean $pins $offset]
        if { abs($next - $middle) >= abs($mean - $middle) } {
          foreach pair $undo {
            swap_flavour {*}$pair
          }
          break
        }
        incr count [llength $undo]
        set mean $next
        if { abs($mean - $middle) <= $tolerance } {
          break
        }
      }
      incr swapped $count
      puts [format "eco:   %-44s %7.1f to %7.1f ps, %d cells to a %s flavour" $name $start $mean \
        $count [expr { $steps eq $slower ? "slower" : "faster" }]]
    }
    if { $swapped == 0 } {
      break
    }
  }
  lassign [eco_clock_spread $branches] low high
  puts [format "eco: clock balance done, means %.1f to %.1f ps" $low $high]
}

eco_clock_balance
