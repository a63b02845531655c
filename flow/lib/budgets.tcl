# Port budgets of a partition, read from its constraint file, and the budget views
# that let the top's flow hold them
#
# read_budgets is shared by the flow's views (flow/lib/views.tcl) and the check of
# the bank's budgets in flat timing (checks/bank_budgets.tcl), so that both take
# one reading of the constraints.

# The constraints are evaluated in an interpreter of their own, in which the
# commands that set a budget, a clock or a held pin are recorded and the commands
# that only shape the partition's own timing do nothing. Any other command is an
# error, so that a constraint this reader does not understand stops its caller.
# Returns a dict: period, uncertainty (setup, hold), clock_ports, held (ports held by
# case analysis), delays (direction, sides, value, port patterns; in file order) and
# derate (early, late: the whole design's, 1.0 where none is set).
proc read_budgets { file mode } {
  if { ![file exists $file] } {
    error "$file does not exist"
  }
  set reader [interp create]
  $reader eval [list set ::SIGNOFF_MODE $mode]
  $reader eval {
    set period {}
    set uncertainty [dict create setup 0.0 hold 0.0]
    set clock_ports {}
    set held {}
    set delays {}
    set derate [dict create early 1.0 late 1.0]

    proc get_ports { patterns } {
      return $patterns
    }

    proc at_mean_arrival { clock } {
      return [list -clock $clock]
    }

    proc create_clock { args } {
      set ::period [lindex $args [lsearch $args -period]+1]
      lappend ::clock_ports {*}[lindex $args end]
    }

    proc set_clock_uncertainty { args } {
      foreach check {setup hold} {
        if { [lsearch $args -$check] >= 0 } {
          dict set ::uncertainty $check [lindex $args end-1]
        }
      }
    }

    proc set_case_analysis { value ports } {
      lappend ::held {*}$ports
    }

    proc delay { direction arguments } {
      set sides {max min}
      set value {}
      for { set index 0 } { $index < [llength $arguments] - 1 } { incr index } {
        set word [lindex $arguments $index]
        switch -- $word {
          -clock - -reference_pin { incr index }
          -max { set sides max }
          -min { set sides min }
          -add_delay { }
          default {
            if { ![string is double -strict $word] || $value != {} } {
              error "set_${direction}put_delay $arguments is not a plain budget"
            }
            set value $word
          }
        }
      }
      lappend ::delays [list $direction $sides $value [lindex $arguments end]]
    }

    proc set_input_delay { args } {
      delay in $args
    }

    proc set_output_delay { args } {
      delay out $args
    }

    # A derate of the whole design's cell and net delays is recorded; one of named
    # cells shapes only their own timing.
    proc set_timing_derate { args } {
      set value [lindex $args end]
      if { ![string is double -strict $value] } {
        return
      }
      foreach side {early late} {
        if { [lsearch $args -$side] >= 0 && [lsearch $args -cell_check] < 0 } {
          dict set ::derate $side $value
        }
      }
    }

    foreach command {set_driving_cell set_load get_lib_cells get_clocks all_inputs all_outputs} {
      proc $command { args } { }
    }

    # The clock reference needs the timer, and at_mean_arrival above stands in for it.
    rename source tcl_source
    proc source { file } {
      if { $file != "/opt/signoff/sdc.tcl" } {
        uplevel #0 [list tcl_source $file]
      }
    }
  }
  if { [catch { $reader eval [list source $file] } message] } {
    interp delete $reader
    error "$file could not be read: $message"
  }
  set budgets [dict create]
  foreach name {period uncertainty clock_ports held delays derate} {
    dict set budgets $name [$reader eval [list set $name]]
  }
  interp delete $reader
  return $budgets
}

proc budget_port_match { patterns port } {
  foreach pattern $patterns {
    if { [string match [string map {[ \\[ ] \\]} $pattern] $port] } {
      return 1
    }
  }
  return 0
}

# The budget of a port for one side (max or min): {direction value}, or {} if no
# delay names the port. The last delay that names a port is its budget, as in the
# timer.
proc port_budget { budgets port side } {
  set found {}
  foreach record [dict get $budgets delays] {
    lassign $record direction sides value patterns
    if { $side in $sides && [budget_port_match $patterns $port] } {
      set found [list $direction $value]
    }
  }
  return $found
}

# Budget view
# The Liberty view of a partition in which each port's timing is what its budget
# leaves the partition, wherever that is longer than the layout's own: the top's flow
# reads it, so that it repairs the top's share of each path against the budget, as
# the flat check of the budgets measures it, and not only against the whole cycle.
# Each budget counts from the partition's mean register clock arrival, `mean` (ps,
# at the view's corner, from the clock pin). With P the period, Us and Uh the setup
# and hold uncertainty, and B the budget:
#   side max (slow view): an output's clock-to-output arcs at least mean + P - Us - B,
#                         an input's setup constraints at least P - Us - mean - B;
#   side min (fast view): an output's clock-to-output arcs at most mean + Uh - B,
#                         an input's hold constraints at least mean + B - Uh.
# The design's derate multiplies a view's delays in the top (not its checks), so the
# bounds on clock-to-output arcs are divided by the late derate for the slow view
# and by the early one for the fast view: the top then reads the budget itself.
# The other checks of the view are left as they are. One table serves both the early
# and the late analysis of a corner, so the slow view reads hold at the outputs
# later than the layout gives, and the fast view setup earlier; neither binds there.
# Options: -directions limits the ports whose budgets the view holds to inputs or
# outputs. -owned names the inputs whose hold delay the partition carries with a
# margin of its own: their hold constraints, once raised to the budget, are lowered
# by -credit, the top's hold margin, so that the top's repair holds the budget (or
# the layout's own need, if that is later) and adds no margin of its own.
# A line of the view that this writer does not understand stops it.
proc write_budget_view { source target library budgets mean side args } {
  set options [dict create -directions {in out} -owned {} -credit 0.0]
  foreach {option value} $args {
    if { ![dict exists $options $option] } {
      error "write_budget_view: unknown option $option"
    }
    dict set options $option $value
  }
  set directions [dict get $options -directions]
  set owned [dict get $options -owned]
  set credit [dict get $options -credit]
  set period [dict get $budgets period]
  set setup_uncertainty [dict get $budgets uncertainty setup]
  set hold_uncertainty [dict get $budgets uncertainty hold]
  set clock_ports [dict get $budgets clock_ports]

  set in [open $source]
  set lines [split [read $in] "\n"]
  close $in

  set out {}
  set pin {}
  set related {}
  set type {}
  set table {}
  set changed 0
  foreach line $lines {
    if { [regexp {^\s*library\s*\(\s*\S+\s*\)\s*\{\s*$} $line] } {
      set line "library ($library) \{"
    } elseif { [regexp {^\s*pin\("([^"]+)"\)\s*\{\s*$} $line -> name] } {
      set pin $name
    } elseif { [regexp {^\s*timing\(\)\s*\{\s*$} $line] } {
      set related {}
      set type {}
      set table {}
    } elseif { [regexp {^\s*related_pin\s*:\s*"([^"]+)"\s*;\s*$} $line -> name] } {
      set related $name
    } elseif { [regexp {^\s*timing_type\s*:\s*(\w+)\s*;\s*$} $line -> name] } {
      set type $name
    } elseif { [regexp {^\s*(\w+)\((\w+)\)\s*\{\s*$} $line -> name template] } {
      set table $name
    } elseif { [regexp {^\s*values\(} $line] } {
      if { ![regexp {^(\s*)values\("([^"]*)"\);\s*$} $line -> indent numbers] } {
        error "budget view: cannot read the values of $pin in $source: $line"
      }
      set limit [budget_limit $budgets $pin $related $type $table $side $mean \
        $period $setup_uncertainty $hold_uncertainty $clock_ports $directions]
      if { $limit != {} } {
        lassign $limit bound value
        set shift [expr { $side == "min" && [budget_port_match $owned $pin] ? $credit : 0.0 }]
        set values {}
        foreach number [split $numbers ,] {
          set number [string trim $number]
          if { ![string is double -strict $number] } {
            error "budget view: $number in the values of $pin in $source is not a number"
          }
          set new [expr { $bound == "at_least" ? max($number, $value) - $shift : min($number, $value) }]
          if { $new != $number } {
            incr changed
          }
          lappend values [format %.5f $new]
        }
        set line "${indent}values(\"[join $values ,]\");"
      }
    }
    lappend out $line
  }
  set sink [open $target w]
  puts -nonewline $sink [join $out "\n"]
  close $sink
  return $changed
}

# The bound that a budget sets on one table of a pin: {at_least|at_most value}, or
# {} where the budget sets none.
proc budget_limit { budgets pin related type table side mean period setup_uncertainty hold_uncertainty clock_ports directions } {
  if { $pin == {} || [budget_port_match $clock_ports $pin] || ![budget_port_match $clock_ports $related] } {
    return {}
  }
  set budget [port_budget $budgets $pin $side]
  if { $budget == {} } {
    return {}
  }
  lassign $budget direction value
  if { $direction ni $directions } {
    return {}
  }
  set delay_table [expr { $table in {cell_rise cell_fall} }]
  set constraint_table [expr { $table in {rise_constraint fall_constraint} }]
  if { $direction == "out" && $type == "rising_edge" && $delay_table } {
    if { $side == "max" } {
      set late [dict get $budgets derate late]
      return [list at_least [expr { ($mean + $period - $setup_uncertainty - $value) / $late }]]
    }
    set early [dict get $budgets derate early]
    return [list at_most [expr { ($mean + $hold_uncertainty - $value) / $early }]]
  }
  if { $direction == "in" && $constraint_table } {
    if { $side == "max" && $type in {setup_rising recovery_rising} } {
      return [list at_least [expr { $period - $setup_uncertainty - $mean - $value }]]
    }
    if { $side == "min" && $type in {hold_rising removal_rising} } {
      return [list at_least [expr { $mean + $value - $hold_uncertainty }]]
    }
  }
  return {}
}
