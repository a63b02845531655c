# Flat clock report in one mode at one corner: the core clock's insertion at each partition tap and SRAM clock pin and its spread over each level's flops, and the register clock's insertion at its flops
# Run by make check-clock-report (checks/checks.mk), one session for each mode and corner.

set check_name CLOCK-REPORT
source [file join [file dirname [info script]] flat_design.tcl]

# Insertion is the latest arrival of the rising edge of a clock at a pin, with the
# SDC's derates, and skew is the spread of insertion over every flop and SRAM
# clock pin of clk. The specification's limits are 600 ps of insertion to every
# flop and SRAM clock pin, clk's and reg_clk's, and 100 ps of skew over the core
# domain (clk), held here in both modes and at both corners.
sta::worst_slack_cmd max

# The partition instance that a pin's full name lies in, or btb for the top's own
proc level_of { name } {
  return [expr { [regexp {^(u_[a-z0-9]+)/} $name -> instance] ? $instance : "btb" }]
}

proc insertion { pin { clock clk } } {
  set times [clk_arrivals $pin max $clock]
  if { ![llength $times] } {
    return {}
  }
  return [tcl::mathfunc::max {*}$times]
}

set findings {}
set partitions {u_scanner u_bank0 u_bank1 u_bank2 u_bank3}

# Partition taps
# A partition's clk pin has no timing node of its own in the flat netlist, so the
# tap is read at the first clock cell behind it.
set taps {}
foreach partition $partitions {
  set first {}
  foreach pin [get_pins -of_objects [get_nets $partition/clk]] {
    set time [insertion $pin]
    if { $time != {} && ($first == {} || $time < $first) } {
      set first $time
    }
  }
  if { $first == {} } {
    lappend findings "the tap of $partition has no clk arrival"
    continue
  }
  lappend taps [list $partition $first]
}

# Sinks of clk, grouped by level
set srams {}
set levels [dict create btb {}]
foreach partition $partitions {
  dict set levels $partition {}
}
set unclocked 0
foreach pin [all_registers -clock clk -clock_pins] {
  set name [get_full_name $pin]
  set time [insertion $pin]
  if { $time == {} } {
    incr unclocked
    continue
  }
  if { [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]] } {
    lappend srams [list $name $time]
    continue
  }
  set level [level_of $name]
  dict lappend levels $level $time
}
if { $unclocked } {
  lappend findings "$unclocked register clock pins of clk have no rising clk arrival"
}
if { [llength $srams] != 16 } {
  lappend findings "[llength $srams] SRAM clock pins have a clk arrival, 16 are placed"
}

# Sinks of reg_clk, the register port's flops, grouped by level
set register_levels [dict create]
set unclocked 0
foreach pin [all_registers -clock reg_clk -clock_pins] {
  set name [get_full_name $pin]
  set time [insertion $pin reg_clk]
  if { $time == {} } {
    incr unclocked
    continue
  }
  set level [level_of $name]
  dict lappend register_levels $level $time
}
if { $unclocked } {
  lappend findings "$unclocked register clock pins of reg_clk have no rising reg_clk arrival"
}

# Report
set table [open $::env(CHECK_REPORT) w]
puts $table "Core clock clk, $mode mode, $corner corner: latest rising arrival (ps)"
puts $table ""
puts $table "Partition taps, at the first clock cell behind the clk pin"
foreach tap $taps {
  puts $table [format "  %-48s %9.1f" {*}$tap]
}
puts $table ""
puts $table "SRAM clock pins, with the clock's slew there (ps; no limit holds these pins)"
foreach sram [lsort -index 0 $srams] {
  lassign $sram name time
  set slew [get_property [get_pins $name] slew_max]
  puts $table [format "  %-48s %9.1f   slew %6.1f" $name $time $slew]
}
puts $table ""
puts $table "Flops by level"
puts $table [format "  %-20s %7s %9s %9s %9s" level flops earliest latest skew]
set every [lmap sram $srams { lindex $sram 1 }]
dict for {level times} $levels {
  if { ![llength $times] } {
    lappend findings "no flop of $level has a clk arrival"
    continue
  }
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  puts $table [format "  %-20s %7d %9.1f %9.1f %9.1f" $level [llength $times] $earliest $latest [expr { $latest - $earliest }]]
  lappend every {*}$times
}
if { [llength $every] } {
  set earliest [tcl::mathfunc::min {*}$every]
  set latest [tcl::mathfunc::max {*}$every]
  set skew [expr { $latest - $earliest }]
  puts $table [format "  %-20s %7d %9.1f %9.1f %9.1f" "flops and SRAMs" [llength $every] $earliest $latest $skew]
  puts $table [format "Insertion %.1f ps (limit 600), skew %.1f ps (limit 100)" $latest $skew]
  if { $latest > 600.0 } {
    lappend findings [format "insertion reaches %.1f ps in %s mode at the %s corner, over 600 ps" $latest $mode $corner]
  }
  if { $skew > 100.0 } {
    lappend findings [format "skew over the core domain is %.1f ps in %s mode at the %s corner, over 100 ps" $skew $mode $corner]
  }
} else {
  lappend findings "no flop or SRAM is clocked by clk"
}
puts $table ""
puts $table "Register clock reg_clk: flops by level (no skew limit holds this domain)"
puts $table [format "  %-20s %7s %9s %9s" level flops earliest latest]
set every {}
dict for {level times} $register_levels {
  puts $table [format "  %-20s %7d %9.1f %9.1f" $level [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  lappend every {*}$times
}
if { [llength $every] } {
  set latest [tcl::mathfunc::max {*}$every]
  puts $table [format "reg_clk insertion %.1f ps (limit 600)" $latest]
  if { $latest > 600.0 } {
    lappend findings [format "reg_clk insertion reaches %.1f ps in %s mode at the %s corner, over 600 ps" $latest $mode $corner]
  }
} else {
  lappend findings "no flop is clocked by reg_clk"
}
if { [llength $findings] } {
  foreach finding $findings {
    puts $table "FAIL: $finding"
  }
} else {
  puts $table "PASS"
}
puts $table ""
close $table
puts [exec cat $::env(CHECK_REPORT)]

verdict CLOCK-REPORT "$mode mode, $corner corner" $findings
