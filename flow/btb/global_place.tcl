# Scan chains of the top, with a share of its own flops ahead of each partition chain

source $::env(FLOW_LIB)/stitch.tcl

# A share of the own chains' first flops moves ahead of each partition chain's pin,
# which brings all sixteen chains near one length. They are on the core clock, like
# the partitions' first flops.
source [file join [file dirname [info script]] partitions.tcl]
set block [ord::get_db_block]

proc scan_load { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getMTerm] != "NULL" && [[$iterm getMTerm] getName] == "SI" } {
      return $iterm
    }
  }
  return NULL
}

# Partition pin behind a scan_in port, through the repeaters that placement added
proc partition_pin { net } {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$master isBlock] } {
      return $iterm
    }
    if { [string match BUF* [$master getName]] && [$iterm isInputSignal] } {
      return [partition_pin [[[$iterm getInst] findITerm Y] getNet]]
    }
  }
  return NULL
}

# Partition chains, by the x of their partition pin
set partition_chains {}
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain] } {
    set pin [partition_pin [$bterm getNet]]
    if { $pin != "NULL" } {
      lassign [$pin getAvgXY] found x y
      lappend partition_chains [list $x $chain $pin]
    }
  }
}
set partition_chains [lsort -integer -index 0 $partition_chains]

# Own chains and the top's own flops
set own {}
foreach net [$block getNets] {
  if { [string match scan_in_buffered_* [$net getName]] } {
    lappend own $net
  }
}
set own_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr own_flops
  }
}

# Share
# Each partition chain's length comes from its partition's final database. With s
# flops ahead of every partition chain, the own chains are as long as a partition
# chain of mean length when s = (own flops - own chains x mean) / all chains.
set facts [dict create]
set partition_flops 0
foreach partition_chain $partition_chains {
  set pin [lindex $partition_chain 2]
  set master [[[$pin getInst] getMaster] getName]
  if { ![dict exists $facts $master] } {
    dict set facts $master [partition_facts $master]
  }
  regexp {\[([0-9]+)\]} [[$pin getMTerm] getName] -> chain
  incr partition_flops [dict get [dict get $facts $master] chains $chain]
}
set mean [expr { double($partition_flops) / [llength $partition_chains] }]
set share [expr { max(0, round(($own_flops - [llength $own] * $mean)
  / ([llength $partition_chains] + [llength $own]))) }]
puts [format "Scan share: %d of %d own flops ahead of each of %d partition chains (mean %.1f flops)" \
  $share $own_flops [llength $partition_chains] $mean]
set wanted [expr { $share * [llength $partition_chains] }]

# Flops taken from the heads of the own chains
set per_chain [expr { ($wanted + [llength $own] - 1) / [llength $own] }]
set moved {}
foreach head $own {
  set load [scan_load $head]
  set taken 0
  while { $taken < $per_chain && [llength $moved] < $wanted } {
    set flop [$load getInst]
    lappend moved $flop
    incr taken
    set load [scan_load [[$flop findITerm QN] getNet]]
  }
  $load disconnect
  $load connect $head
}
foreach flop $moved {
  [$flop findITerm SI] disconnect
}

# Groups of share flops, each ahead of one partition pin
set index 0
foreach partition_chain $partition_chains {
  lassign $partition_chain x chain pin
  set group [lrange $moved [expr { $index * $share }] [expr { ($index + 1) * $share - 1 }]]
  [[lindex $group 0] findITerm SI] connect [$pin getNet]
  for { set i 1 } { $i < [llength $group] } { incr i } {
    [[lindex $group $i] findITerm SI] connect [[[lindex $group $i-1] findITerm QN] getNet]
  }
  $pin disconnect
  $pin connect [[[lindex $group end] findITerm QN] getNet]
  puts "Scan chain $chain: [llength $group] of the top's flops ahead of [[$pin getInst] getName]"
  incr index
}
