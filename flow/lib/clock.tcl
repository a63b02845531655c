# After the tree: macro clocks, port budgets against the built tree, then setup and
# hold repair at both corners

# Macro clock pins onto the register tree
# Each macro gets a buffer of its own beside its clock pin, fed from the net that
# feeds the leaf buffer of the nearest register. The pin's 25 fF would otherwise
# slow that register's whole leaf.
if { [info exists ::macro_clocks] } {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  set index 0
  foreach entry $::macro_clocks {
    lassign $entry inst_name pin_name registers
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    set best 1e30
    foreach name $registers {
      set register [$block findInst $name]
      if { $register == "NULL" } {
        continue
      }
      lassign [$register getLocation] register_x register_y
      set distance [expr { abs($register_x - $x) + abs($register_y - $y) }]
      if { $distance < $best } {
        set best $distance
        set nearest $register
      }
    }
    if { $nearest == "" } {
      error "no register left on the clock of $inst_name/$pin_name"
    }

    set leaf [[$nearest findITerm CLK] getNet]
    set leaf_buffer ""
    foreach sink [$leaf getITerms] {
      if { [$sink isOutputSignal] } {
        set leaf_buffer [$sink getInst]
      }
    }
    set feed [[$leaf_buffer findITerm A] getNet]

    set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
    $buffer setLocation {*}[$nearest getLocation]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts [format "Clock pin %s/%s on %s from %s, beside %s (%.1f um)" $inst_name $pin_name \
      [$buffer getName] [$feed getName] [$nearest getName] [ord::dbu_to_microns $best]]
    incr index
  }
}

# Leaf buffers in the middle of their sinks
# The tree builder leaves a leaf buffer at its branch point. In the scanner's flat
# strip such a buffer stood up to 80 um from the flops it drives, and their clock
# slew was 82 ps at TT against 60. Each buffer that drives only sinks is moved to
# their mean position, and detailed placement legalizes it after the repair below.
if { [info exists ::env(LEAF_BUFFERS_AT_SINKS)] && $::env(LEAF_BUFFERS_AT_SINKS) } {
  set block [ord::get_db_block]
  set moved 0
  foreach buffer [$block getInsts] {
    if { ![string match clkbuf_* [$buffer getName]] } {
      continue
    }
    set output [$buffer findITerm Y]
    if { $output == "NULL" || [$output getNet] == "NULL" } {
      continue
    }
    set sum_x 0
    set sum_y 0
    set sinks 0
    set leaf 1
    foreach sink [[$output getNet] getITerms] {
      if { [$sink isOutputSignal] } {
        continue
      }
      if { [string match clkbuf_* [[$sink getInst] getName]] } {
        set leaf 0
        break
      }
      lassign [$sink getAvgXY] found x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      incr sinks
    }
    if { $leaf && $sinks > 0 } {
      $buffer setLocation [expr { $sum_x / $sinks }] [expr { $sum_y / $sinks }]
      incr moved
    }
  }
  puts "Leaf clock buffers moved to their sinks: $moved"
}

# Branches behind clock gates, balanced before the port budgets are taken from the
# registers' mean arrival
# BALANCE_GATED_CLOCKS names the script, so that the stage's stamp counts it.
if { [info exists ::env(BALANCE_GATED_CLOCKS)] && $::env(BALANCE_GATED_CLOCKS) ne "" } {
  source $::env(BALANCE_GATED_CLOCKS)
}

# Constraints
# The SDC is read again once the tree is built, so that the port delays count from
# the registers' mean clock arrival. SDC_FILE is unset by this stage, so the path is
# taken from the project.
set ::clock_tree_built 1
set project [file dirname [file dirname $::env(FLOW_LIB)]]
read_sdc $project/constraints/$::env(DESIGN_NAME)_func.sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement

# Tree
report_clock_latency -include_internal_latency
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair
# Scan paths between flops on different gated branches need many hold buffers,
# more than the default cap of 20% of the cells in the scanner.
repair_timing_helper -max_buffer_percent 30
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
