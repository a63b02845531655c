# Scan chains of a netlist, traced from scan_in[i] to scan_out[i], written out for the shift simulation
# with a count of their hops between clock branches
# Run by make check-scan-shift (checks/checks.mk) ahead of checks/scan_shift_tb.v.

source [file join [file dirname [info script]] measure.tcl]

set level $::env(CHECK_LEVEL)
foreach file $::env(CHECK_NETLISTS) {
  if { ![file exists $file] } {
    puts "SCAN-SHIFT FAIL: cannot run, $file does not exist"
    exit 1
  }
}
foreach library [flow_setting $::env(CHECK_CONFIG) SLOW_LIB_FILES] {
  read_liberty $library
}
foreach file $::env(CHECK_NETLISTS) {
  read_verilog $file
}
link_design $level

# A chain runs from SI pins through SDFH flops (QN, inverted), buffers, delay
# cells, inverters and lockup latches. Each net on the way must lead to exactly
# one next element. The trace crosses the partitions, since the netlist is linked
# flat.
proc scan_loads { net } {
  set found {}
  set pins [$net connected_pin_iterator]
  while { [$pins has_next] } {
    set pin [$pins next]
    if { [$pin is_top_level_port] } {
      if { [string match {scan_out*} [get_full_name $pin]] } {
        lappend found [list port [get_full_name $pin]]
      }
      continue
    }
    if { ![$pin is_leaf] || ![$pin is_load] } {
      continue
    }
    set inst [$pin instance]
    set cell [[$inst cell] name]
    if { [string match {SDFH*} $cell] } {
      if { [$pin port_name] == "SI" } {
        lappend found [list flop $inst]
      }
    } elseif { [regexp {^(BUF|HB|INV|DLL|DHL)} $cell -> kind] } {
      foreach output {Y Q} {
        set next [$inst find_pin $output]
        if { $next != "NULL" && [$next net] != "NULL" } {
          foreach load [scan_loads [$next net]] {
            if { $kind == "INV" } {
              lappend load inverted
            }
            lappend found $load
          }
        }
      }
    }
  }
  $pins finish
  return $found
}

# Clock gates and then the port behind a clock pin, through the tree's buffers and
# inverters. The first element is the pin's branch and the last its clock. Empty
# when the trace meets an open net, another kind of cell or a port that the bench
# does not clock.
proc clock_path { pin } {
  if { $pin == "NULL" } {
    return {}
  }
  set net [$pin net]
  if { $net == "NULL" } {
    return {}
  }
  set key [get_full_name $net]
  if { [dict exists $::clock_paths $key] } {
    return [dict get $::clock_paths $key]
  }
  set drivers {}
  set pins [$net connected_pin_iterator]
  while { [$pins has_next] } {
    set other [$pins next]
    if { [$other is_driver] && ([$other is_top_level_port] || [$other is_leaf]) } {
      lappend drivers $other
    }
  }
  $pins finish
  set path {}
  if { [llength $drivers] == 1 } {
    set source [lindex $drivers 0]
    if { [$source is_top_level_port] } {
      if { [get_full_name $source] in {clk reg_clk} } {
        set path [list [get_full_name $source]]
      }
    } else {
      set inst [$source instance]
      set cell [[$inst cell] name]
      if { [string match {ICG*} $cell] } {
        set above [clock_path [$inst find_pin CLK]]
        if { [llength $above] } {
          set path [concat [list [get_full_name $inst]] $above]
        }
      } elseif { [regexp {^(BUF|INV|CKINV|HB)} $cell] } {
        set path [clock_path [$inst find_pin A]]
      }
    }
  }
  dict set ::clock_paths $key $path
  return $path
}
set clock_paths [dict create]

set expected [dict get {btb 16 btb_bank 3 btb_scanner 2} $level]
set findings {}
set chains {}
set total_crossings 0
set total_hops 0
for { set index 0 } { $index < $expected } { incr index } {
  set net [get_nets -quiet "scan_in\[$index\]"]
  if { $net == {} } {
    lappend findings "scan_in\[$index\] is not in the netlist"
    continue
  }
  set flops 0
  set inversions 0
  set members {}
  set end {}
  while { $end == {} } {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      lappend findings "chain $index: net [get_full_name $net] after $flops flops leads to [llength $loads] scan loads, not 1"
      break
    }
    set load [lindex $loads 0]
    incr inversions [llength [lsearch -all $load inverted]]
    if { [lindex $load 0] == "port" } {
      set end [lindex $load 1]
      break
    }
    set flop [lindex $load 1]
    lappend members $flop
    incr flops
    incr inversions
    set net [[$flop find_pin QN] net]
    if { $net == "NULL" || $flops > 100000 } {
      lappend findings "chain $index: [get_full_name $flop] ends the trace without reaching a scan_out"
      break
    }
  }
  if { $end == {} } {
    continue
  }
  if { $end != "scan_out\[$index\]" } {
    lappend findings "chain $index from scan_in\[$index\] ends at $end"
  }
  if { $flops == 0 } {
    lappend findings "chain $index holds no flop"
  }

  # Hops between branches of one clock
  set crossings 0
  set previous {}
  set untraced {}
  foreach flop $members {
    set path [clock_path [$flop find_pin CLK]]
    if { $path == {} } {
      lappend untraced [get_full_name $flop]
      continue
    }
    if { $previous != {} && [lindex $path end] == [lindex $previous end] &&
         [lindex $path 0] != [lindex $previous 0] } {
      incr crossings
    }
    set previous $path
  }
  if { [llength $untraced] } {
    set more ""
    if { [llength $untraced] > 1 } {
      set more ", nor those of [expr { [llength $untraced] - 1 }] more flops"
    }
    lappend findings "chain $index ($flops flops): the clock of [lindex $untraced 0] is traced\
      to no clock gate or clock port$more"
  }
  incr total_crossings $crossings
  incr total_hops [expr { $flops - 1 }]
  puts "  chain $index: $flops flops, [expr { $inversions % 2 ? "inverted" : "not inverted" }],\
    $crossings hops across clock branches"
  lappend chains [list $index $flops [expr { $inversions % 2 }]]
}

puts "  $total_crossings of $total_hops hops between flops cross clock branches"

if { [llength $findings] } {
  verdict SCAN-SHIFT "the chains of $level" $findings
}

# The bench's view of the design: its chain table and an instance with only the
# clock, reset, test and scan ports connected. Every other input floats, which
# shift does not see.
set stream [open $::env(CHECK_OUTPUT) w]
puts $stream "localparam integer CHAINS = $expected;"
puts $stream "reg \[CHAINS-1:0\] scan_in = {CHAINS{1'b0}};"
puts $stream "wire \[CHAINS-1:0\] scan_out;"
puts $stream "integer length \[0:CHAINS-1\];"
puts $stream "reg invert \[0:CHAINS-1\];"
puts $stream "initial begin"
foreach chain $chains {
  lassign $chain index flops inverted
  puts $stream "    length\[$index\] = $flops;"
  puts $stream "    invert\[$index\] = 1'b$inverted;"
}
puts $stream "end"
set connections {}
foreach {port signal} {clk clk reg_clk clk rst_n 1'b1 reg_rst_n 1'b1 scan_en 1'b1 test_mode 1'b1} {
  if { [get_ports -quiet $port] != {} } {
    lappend connections ".$port\($signal\)"
  }
}
lappend connections ".scan_in(scan_in)" ".scan_out(scan_out)"
puts $stream "$level dut ([join $connections {, }]);"
close $stream
puts "SCAN-SHIFT: [llength $chains] chains of $level traced, written to $::env(CHECK_OUTPUT)"
