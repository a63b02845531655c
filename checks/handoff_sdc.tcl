# A hand-off's plain constraints read back on the level's netlist, without the sign-off helper

set sdc $::env(CHECK_SDC)
set name [file tail $sdc]

proc fail { message } {
  puts "HANDOFF-SDC FAIL: $message"
  exit 1
}

# Text
if { ![file exists $sdc] } {
  fail "cannot run, $sdc does not exist"
}
set source [open $sdc]
set lines [split [read $source] "\n"]
close $source
set number 0
foreach line $lines {
  incr number
  set code [lindex [split $line "#"] 0]
  if { [regexp {(^|[\s\[;\{])source\s} $code] } {
    fail "$name line $number sources a file: [string trim $line]"
  }
  foreach word {/opt/signoff at_mean_arrival mean_clock_arrival -reference_pin SIGNOFF_ clock_tree_built} {
    if { [string first $word $code] >= 0 } {
      fail "$name line $number needs the sign-off helper ($word): [string trim $line]"
    }
  }
}

# Design
foreach file [list $::env(CHECK_FIGURES) $::env(CHECK_NETLIST) $::env(CHECK_SPEF)] {
  if { ![file exists $file] } {
    fail "cannot run, $file does not exist"
  }
}
set figures [open $::env(CHECK_FIGURES)]
set signoff [dict create {*}[read $figures]]
close $figures
source [file join [file dirname [file dirname [file normalize [info script]]]] flow lib handoff_liberty.tcl]
suppress_msg 1212
foreach lib [dict get $signoff liberty] {
  read_handoff_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_LEVEL)
read_spef $::env(CHECK_SPEF)

# Plain constraints
# source is refused while they are read, so that neither the helper nor any other
# file can fill a gap in them.
rename ::source ::tcl_source
proc ::source { args } {
  error "source [lindex $args end]: the plain constraints must need no other file"
}
if { [catch { read_sdc $sdc } message] } {
  fail "$name cannot be read: $message"
}
rename ::source {}
rename ::tcl_source ::source
if { [info commands ::at_mean_arrival] ne "" || [namespace exists ::clock_arrival] } {
  fail "$name brought in the sign-off helper"
}
read_spef $::env(CHECK_SPEF)

# Slack against sign-off's reading
# Every figure, the whole design's worst setup and hold slack and those of paths from
# inputs and to outputs, must agree within 0.5 ps with the committed file as sign-off
# reads it on the same layout.
set status 0
foreach {figure side options} [list \
  setup max {} hold min {} \
  input_setup max [list -from [all_inputs -no_clocks]] input_hold min [list -from [all_inputs -no_clocks]] \
  output_setup max [list -to [all_outputs]] output_hold min [list -to [all_outputs]]] {
  set plain [worst_ps $side {*}$options]
  set reference [dict get $signoff ${figure}_ps]
  set line "$name $figure slack $plain ps, $reference ps as sign-off reads the committed file"
  if { "none" in [list $plain $reference] ? $plain ne $reference : abs($plain - $reference) > 0.5 } {
    puts "HANDOFF-SDC FAIL: $line"
    set status 1
  } else {
    puts "  $line"
  }
}
if { $status } {
  exit 1
}
puts "HANDOFF-SDC PASS: $name"
