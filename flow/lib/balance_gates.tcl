# Balance the branches behind clock gates, after the tree is built.
#
# The scanner's registers sit behind 52 clock gates along its 388 um strip. The tree
# builder treats each gate as a macro with an insertion delay and balanced the gates
# against each other with chains of delay buffers, on its own delay model: after
# routing, the registers' arrivals spread over 94 ps at SS, group by group, while
# inside each group they spread by 17 ps at most (runs/18). The tree is therefore
# built with -no_insertion_delay, which adds no delay buffers, and this step gives
# each group buffers in front of its entry until its mean arrival on the placement
# estimate is within BALANCE_TOLERANCE ps of the latest group's mean. A group is the
# registers behind one clock gate, entered at the gate's clock pin, or the ungated
# registers on one clock net, entered at their own clock pins. A stage of BUFx2
# gives about 20 ps here, so the tolerance is 12 ps: a group is not pushed past the
# target by more than a stage's remainder.
#
# Sourced by clock.tcl with the SDC read and the clocks propagated.

proc balance_gates_group_of { iterm } {
  # Walk up from a register's clock pin through clock buffers to a clock gate
  set net [$iterm getNet]
  set entry [list $iterm]
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return [list "ungated [$net getName]" $entry]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      return [list "gate [$inst getName]" [list [$inst findITerm CLK]]]
    }
    if { ![string match BUF* $master] && ![string match INV* $master] } {
      return [list "ungated [$net getName]" $entry]
    }
    set input [$inst findITerm A]
    set net [$input getNet]
    if { $net == "NULL" } {
      return [list "ungated" $entry]
    }
  }
}

proc balance_gates_sta_pin { iterm } {
  # The STA pin of an odb pin: odb names hold some escapes and not others
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    set pin [get_pins -quiet [string map {"[" "\\[" "]" "\\]"} $name]]
  }
  if { [llength $pin] != 1 } {
    error "balance_gates: no single timing pin for $name"
  }
  return $pin
}

proc balance_gates_groups { } {
  # Two dicts by group key: the entry pins (odb iterms) and the registers' clock
  # pins (STA pins)
  set entries [dict create]
  set pins [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [balance_gates_group_of $iterm] key entry
    if { [string match "ungated*" $key] } {
      set key "ungated [[$iterm getNet] getName]"
      dict lappend entries $key $iterm
    } elseif { ![dict exists $entries $key] } {
      dict set entries $key $entry
    }
    dict lappend pins $key $pin
  }
  return [list $entries $pins]
}

proc balance_gates_means { pins } {
  set means [dict create]
  dict for {key group} $pins {
    set sum 0.0
    foreach pin $group {
      set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
    }
    dict set means $key [expr { $sum / [llength $group] }]
  }
  return $means
}

proc balance_gates { } {
  set_propagated_clock [all_clocks]
  set buffer_cell $::env(BALANCE_BUFFER)
  set tolerance $::env(BALANCE_TOLERANCE)

  set added 0
  for { set round 1 } { $round <= $::env(BALANCE_ROUNDS) } { incr round } {
    estimate_parasitics -placement
    lassign [balance_gates_groups] entries pins
    set means [balance_gates_means $pins]
    set high [tcl::mathfunc::max {*}[dict values $means]]
    if { $round == 1 } {
      set target $high
    }
    set low [tcl::mathfunc::min {*}[dict values $means]]
    set sorted [lsort -stride 2 -index 1 -real -decreasing $means]
    puts [format "Balance round %d: %d groups, means %.1f to %.1f ps (%s)" $round \
      [dict size $means] $low $high [lindex $sorted 0]]
    if { $round == 1 } {
      foreach {key mean} $sorted {
        puts [format "  %-60s %7.1f ps" $key $mean]
      }
    }
    set round_added 0
    dict for {key mean} $means {
      if { $target - $mean <= $tolerance } {
        continue
      }
      set entry [dict get $entries $key]
      set load_pins {}
      set sum_x 0
      set sum_y 0
      foreach iterm $entry {
        lappend load_pins [balance_gates_sta_pin $iterm]
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
      }
      set n [llength $entry]
      insert_buffer -buffer_cell $buffer_cell -load_pins $load_pins \
        -location [list [ord::dbu_to_microns [expr { $sum_x / $n }]] \
                        [ord::dbu_to_microns [expr { $sum_y / $n }]]] \
        -buffer_name balance_buffer_${round}_$round_added -net_name balance_net_${round}_$round_added
      incr round_added
    }
    incr added $round_added
    if { $round_added == 0 } {
      break
    }
  }
  estimate_parasitics -placement
  lassign [balance_gates_groups] entries pins
  set means [balance_gates_means $pins]
  puts [format "Balance: %d buffers added in %d rounds; group means %.1f to %.1f ps, target %.1f ps" \
    $added [expr { $round - 1 }] [tcl::mathfunc::min {*}[dict values $means]] \
    [tcl::mathfunc::max {*}[dict values $means]] $target]
}

balance_gates
