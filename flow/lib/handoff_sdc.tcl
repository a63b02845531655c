# Plain constraints of one level, mode and corner for chip integration

set design $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_DIR)
set committed constraints/${design}_$mode.sdc
set helper /opt/signoff/sdc.tcl

# Final layout
source [file join [file dirname [file normalize [info script]]] handoff_liberty.tcl]
suppress_message STA 1212
foreach lib $::env(HANDOFF_LIBERTY) {
  read_handoff_liberty $lib
}
read_db $::env(HANDOFF_ODB)
if { [[ord::get_db_block] getName] ne $design } {
  error "$::env(HANDOFF_ODB) holds [[ord::get_db_block] getName], not $design"
}
set spef $views/${design}_$corner.spef
read_spef $spef
if { abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6 } {
  error "the session's time unit is not 1 ps, but $committed is written in ps"
}

# Committed constraints as sign-off reads them
# The helper's at_mean_arrival is wrapped each time the helper is sourced, so that
# the register that it picks for a clock, and the clock's mean arrival, are taken
# exactly where the constraints ask for them.
set signoff_corner [dict get {slow SS typical TT fast FF} $corner]
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $signoff_corner SIGNOFF_ROLE $corner] {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
set references [dict create]
proc wrap_helper { command code result operation } {
  if { [lindex $command end] ne $::helper } {
    return
  }
  if { [info commands ::signoff_at_mean_arrival] ne "" } {
    rename ::signoff_at_mean_arrival {}
  }
  rename ::at_mean_arrival ::signoff_at_mean_arrival
  proc ::at_mean_arrival { clock } {
    set words [signoff_at_mean_arrival $clock]
    lassign $words - name - pin
    if { $pin eq "" } {
      error "at_mean_arrival $clock gave no reference register"
    }
    dict set ::references $name [dict create pin $pin mean [mean_clock_arrival $clock]]
    return $words
  }
}
trace add execution source leave wrap_helper
source $committed
trace remove execution source leave wrap_helper

foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}

# The parasitics are read again after the constraints, as sign-off does, because the
# timer keeps the reduced nets from the first arrival that the constraints asked for.
read_spef $spef

# Reference arrivals
# The timer counts a port delay with -reference_pin from that register's late clock
# arrival for -max and from its early one for -min. The plain numbers take those two,
# not the mean, which lies between them. Both searches run first, so that the
# register's paths hold arrivals.
sta::worst_slack_cmd max
sta::worst_slack_cmd min
dict for {clock reference} $references {
  set vertex [lindex [[dict get $reference pin] vertices] 0]
  foreach {side name} {max late min early} {
    set times {}
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      if { [lindex $key 0] eq $clock && [lindex $key 2] eq "rise" } {
        lappend times [sta::time_sta_ui $time]
      }
    }
    if { [llength $times] != 1 } {
      error "$committed: [llength $times] $name arrivals of $clock at [sta::get_full_name [dict get $reference pin]]"
    }
    dict set references $clock $name [lindex $times 0]
  }
}

# Sign-off figures
# The worst slacks as sign-off reads the committed file, which check-handoff-sdc
# holds the plain file to
set figures [open $::env(HANDOFF_FIGURES) w]
puts $figures "liberty {$::env(HANDOFF_LIBERTY)}"
foreach {name side options} [list \
  setup max {} hold min {} \
  input_setup max [list -from [all_inputs -no_clocks]] input_hold min [list -from [all_inputs -no_clocks]] \
  output_setup max [list -to [all_outputs]] output_hold min [list -to [all_outputs]]] {
  puts $figures "${name}_ps [worst_ps $side {*}$options]"
}
close $figures

# Plain constraints
# The committed file is evaluated once more in an interpreter of its own, in which
# every constraint is recorded as its words stand and each object query is kept as
# text. at_mean_arrival gives only the clock there, and each port delay against it is
# then moved by the reference register's arrival: inputs later, outputs earlier.
set reader [interp create]
set records {}
proc record { line command arguments } {
  lappend ::records [list $line $command $arguments]
}
$reader alias record record
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $signoff_corner SIGNOFF_ROLE $corner] {
  $reader eval [list set ::$name $value]
}
$reader eval [list set helper $helper]
$reader eval {
  foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
                   set_clock_transition set_propagated_clock set_clock_groups set_case_analysis
                   set_driving_cell set_input_transition set_load set_timing_derate set_input_delay
                   set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
                   set_disable_timing set_max_transition set_max_capacitance set_max_fanout} {
    proc $command { args } [format { record [dict get [info frame -1] line] %s $args } $command]
  }

  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
                   all_inputs all_outputs all_clocks all_registers} {
    proc $command { args } [format { return "\[[join [list %s {*}[lmap word $args { list $word }]]]\]" } $command]
  }

  proc at_mean_arrival { clock } {
    return [list -clock $clock -at_mean_arrival]
  }

  rename source tcl_source
  proc source { file } {
    if { $file ne $::helper } {
      error "$file is sourced, and the plain constraints cannot follow it"
    }
  }

  proc unknown { args } {
    error "[lindex $args 0] is not a constraint that this writer knows"
  }
}
$reader eval [list tcl_source $committed]
interp delete $reader

# A port delay against a reference register as plain delays, one for each side: its
# number moved by that side's arrival, and the at_mean_arrival mark taken out
proc plain_delays { command arguments } {
  if { "-reference_pin" in $arguments } {
    error "$command $arguments: a reference register other than at_mean_arrival's"
  }
  set at [lsearch -exact $arguments -at_mean_arrival]
  if { $at < 0 } {
    return [list $arguments]
  }
  set arguments [lreplace $arguments $at $at]
  set clock [lindex $arguments [lsearch -exact $arguments -clock]+1]
  set sign [expr { $command eq "set_input_delay" ? 1 : -1 }]
  set sides {}
  foreach side {max min} {
    if { "-$side" in $arguments } {
      lappend sides $side
    }
  }
  if { $sides eq {} } {
    set sides {max min}
  }
  set delays {}
  foreach side $sides {
    set arrival [dict get $::references $clock [dict get {max late min early} $side]]
    set words {}
    set moved 0
    for { set index 0 } { $index < [llength $arguments] } { incr index } {
      set word [lindex $arguments $index]
      if { $word eq "-clock" } {
        lappend words $word [lindex $arguments [incr index]]
      } elseif { [string is double -strict $word] } {
        lappend words -$side [format %.2f [expr { $word + $sign * $arrival }]]
        incr moved
      } elseif { $word ni {-max -min} } {
        lappend words $word
      }
    }
    if { $moved != 1 } {
      error "$command $arguments: no single delay to count from the arrival of $clock"
    }
    lappend delays $words
  }
  return $delays
}

proc sdc_words { words } {
  set text {}
  foreach word $words {
    if { [regexp {^\[.*\]$} $word] } {
      lappend text $word
    } else {
      lappend text [list $word]
    }
  }
  return [join $text]
}

# Comments that belong to a line: those right above it, also across the variable
# settings between them and the line
set source [open $committed]
set lines [split [read $source] "\n"]
close $source
proc comment_above { number } {
  set comment {}
  for { set index [expr { $number - 2 }] } { $index >= 0 } { incr index -1 } {
    set text [string trim [lindex $::lines $index]]
    if { [string match "#*" $text] } {
      set comment [linsert $comment 0 $index $text]
    } elseif { ![regexp {^set\s+\w+\s} $text] } {
      break
    }
  }
  return $comment
}

set plain $views/${design}_${mode}_$corner.plain.sdc
set sink [open $plain w]
puts $sink [string trim [lindex $lines 0]]
puts $sink "#
# Written for the $corner corner of the final layout. Each port delay counts from
# the clock source: it is the budget in [file tail $committed] plus (inputs) or less
# (outputs) the clock arrival at the register that sign-off times the ports from, late
# for maximum and early for minimum delays (ps):
#"
puts $sink [format "#   %-8s %7s %7s %7s  %s" clock late early mean register]
dict for {clock reference} $references {
  puts $sink [format "#   %-8s %7.2f %7.2f %7.2f  %s" $clock [dict get $reference late] \
    [dict get $reference early] [dict get $reference mean] [sta::get_full_name [dict get $reference pin]]]
}
puts $sink "#
# The mean is that of every register of the clock. Sign-off reads
# [file tail $committed] itself."

set emitted {}
set clocks_done 0
foreach record $records {
  lassign $record line command arguments
  if { !$clocks_done && $command ni {create_clock create_generated_clock set_clock_uncertainty} } {
    puts $sink ""
    puts $sink "# built clock tree"
    puts $sink "# The port delays count from the clock source, and the registers from the built tree."
    puts $sink "set_propagated_clock \[all_clocks\]"
    set clocks_done 1
  }
  set comment [comment_above $line]
  if { [llength $comment] > 0 && [lindex $comment 0] ni $emitted } {
    puts $sink ""
    foreach {index text} $comment {
      lappend emitted $index
      puts $sink $text
    }
  }
  if { $command in {set_input_delay set_output_delay} } {
    foreach words [plain_delays $command $arguments] {
      puts $sink "$command [sdc_words $words]"
    }
  } else {
    puts $sink "$command [sdc_words $arguments]"
  }
}
close $sink
puts "Wrote $plain: [llength $records] constraints"
dict for {clock reference} $references {
  puts [format "%s: %s, late %.2f ps, early %.2f ps, mean of every register %.2f ps" $clock \
    [sta::get_full_name [dict get $reference pin]] [dict get $reference late] [dict get $reference early] \
    [dict get $reference mean]]
}
