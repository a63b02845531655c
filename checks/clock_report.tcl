# Flat clock report of the core clock: insertion at each partition tap, at every SRAM clock pin and at every flop, and skew over the core domain
# Run by make check-clock-report (checks/checks.mk), one session for each corner.

set check_name CLOCK-REPORT
source [file join [file dirname [info script]] flat_design.tcl]

# Insertion is the latest arrival of the rising edge of clk at a pin, with the
# SDC's derates, and skew is the spread of insertion over every flop and SRAM
# clock pin of clk. The specification's limits are 600 ps and 100 ps, held here
# at both corners.
sta::worst_slack_cmd max

proc insertion { pin } {
  set latest {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ \S+ \S+ clk \^ \(clock prop} [$path tag]] } {
        set time [sta::time_sta_ui [$path arrival]]
        if { $latest == {} || $time > $latest } {
          set latest $time
        }
      }
    }
    $paths finish
  }
  return $latest
}

set findings {}
set rows {}
set unclocked 0

# Partition taps: the first arrival among the loads of the partition's clk net
foreach partition {u_scanner u_bank0 u_bank1 u_bank2 u_bank3} {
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
  lappend rows [list "tap $partition/clk" 1 $first $first]
}

# Sinks of clk, grouped by level
set groups [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  set name [get_full_name $pin]
  set time [insertion $pin]
  if { $time == {} } {
    incr unclocked
    continue
  }
  if { [get_property [get_cells -of_objects $pin] ref_name] == "fakeram_256x128" } {
    lappend rows [list "SRAM $name" 1 $time $time]
    dict lappend groups "every flop and SRAM" $time
    continue
  }
  set level [expr { [regexp {^(u_[a-z0-9]+)/} $name -> instance] ? $instance : "btb" }]
  dict lappend groups "flops of $level" $time
  dict lappend groups "every flop and SRAM" $time
}
if { $unclocked } {
  lappend findings "$unclocked register clock pins of clk have no clock arrival"
}
foreach group [lsort [dict keys $groups]] {
  set times [dict get $groups $group]
  lappend rows [list $group [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

set table [open $::env(CHECK_REPORT) w]
puts $table "Core clock clk, $corner corner, functional mode: latest rising arrival (ps)"
puts $table [format "%-52s %7s %9s %9s" point pins earliest latest]
foreach row $rows {
  puts $table [format "%-52s %7d %9.1f %9.1f" {*}$row]
}
if { [dict exists $groups "every flop and SRAM"] } {
  set times [dict get $groups "every flop and SRAM"]
  set latest [tcl::mathfunc::max {*}$times]
  set skew [expr { $latest - [tcl::mathfunc::min {*}$times] }]
  puts $table [format "insertion %.1f ps (limit 600), skew %.1f ps (limit 100)" $latest $skew]
  if { $latest > 600.0 } {
    lappend findings [format "insertion reaches %.1f ps at the %s corner, over 600 ps" $latest $corner]
  }
  if { $skew > 100.0 } {
    lappend findings [format "skew over the core domain is %.1f ps at the %s corner, over 100 ps" $skew $corner]
  }
} else {
  lappend findings "no flop or SRAM is clocked by clk"
}
close $table
puts [exec cat $::env(CHECK_REPORT)]

verdict CLOCK-REPORT "$corner corner" $findings
