# Scan chains and clock insertion of a routed partition, read from its final database
# in a session of its own and printed for the top's flow

foreach lib $::env(QUERY_LIBS) {
  read_liberty $lib
}
read_db $::env(QUERY_DATABASE)
set block [ord::get_db_block]

# Next scan flop or scan_out port behind a net, through buffers, delay cells,
# inverters and lockup latches
proc scan_successor { net depth } {
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "SI" } {
      return [list flop [$iterm getInst]]
    }
  }
  if { $depth == 0 } {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV|DLL|DHL)} [[$inst getMaster] getName]] } {
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        set found [scan_successor [$output getNet] [expr { $depth - 1 }]]
        if { [llength $found] } {
          return $found
        }
      }
    }
  }
  return {}
}

proc chain_length { bterm } {
  set net [$bterm getNet]
  set flops 0
  while 1 {
    lassign [scan_successor $net 8] kind object
    if { $kind eq "port" } {
      return $flops
    }
    if { $kind ne "flop" } {
      error "partition_query: the chain from [$bterm getName] breaks after $flops flops at [$net getName]"
    }
    incr flops
    set net "NULL"
    foreach name {QN Q} {
      set output [$object findITerm $name]
      if { $output != "NULL" && [$output getNet] != "NULL" } {
        set net [$output getNet]
        break
      }
    }
    if { $net == "NULL" } {
      error "partition_query: the chain from [$bterm getName] ends on [$object getName]"
    }
  }
}

# Chains
set chains {}
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain] } {
    lappend chains $chain [chain_length $bterm]
  }
}
if { ![llength $chains] } {
  error "partition_query: no scan_in port in [$block getName]"
}
puts "partition_query: chains $chains"

# Clock insertion
# The mean latest arrival over the registers at the slow corner, with the partition's
# own parasitics and SDC. The top balances its branches on the latest arrivals of its
# own registers, and the flat clock report judges skew on latest arrivals too. Until
# runs/18 this read sign-off's clock_latency_ns, the mean midway between the early
# and late arrivals: 305.7 ps for the scanner, whose registers arrive 336 ps late on
# average, so the top balanced its scanner tap 30 ps early against the rest.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(QUERY_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(QUERY_SPEF)
set sum 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
  incr count
}
if { $count == 0 } {
  error "partition_query: no register clock pins in [$block getName]"
}
puts "partition_query: insertion [format %.1f [expr { $sum / $count }]]"
puts "partition_query: sign-off latency [format %.1f [mean_clock_arrival clk]]"
