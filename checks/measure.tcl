# Measures and verdict shared by the project's own layout checks

# One setting of a level's flow, as ORFS resolves it from the level's config.mk.
# The calling make's flags are dropped, so that its variables do not reach ORFS.
proc flow_setting { config name } {
  set lines [exec env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -s --no-print-directory \
    -C $::env(FLOW_HOME) DESIGN_CONFIG=$config print-$name]
  foreach line [split $lines "\n"] {
    if { [regexp "^$name: ?(.*)\$" $line -> value] } {
      return [string trim $value]
    }
  }
  error "the flow's $name could not be read from $config"
}

# Tap, filler and decap cells carry no logic
proc is_physical { master } {
  return [regexp {^(TAPCELL|FILLER|DECAP)} $master]
}

proc microns { block value } {
  return [expr { double($value) / [$block getDbUnitsPerMicron] }]
}

proc box_area { block box } {
  return [expr { [microns $block [$box dx]] * [microns $block [$box dy]] }]
}

# Cells, taps and macros over the core, in percent. Fillers and decaps are left
# out, since they only fill what is free.
proc utilization { block } {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if { [regexp {^(FILLER|DECAP)} $name] } {
      continue
    }
    set used [expr { $used + [microns $block [$master getWidth]] * [microns $block [$master getHeight]] }]
  }
  return [expr { 100.0 * $used / [box_area $block [$block getCoreArea]] }]
}

# Every finding is printed, and any finding fails the check
proc verdict { check subject findings } {
  if { [llength $findings] } {
    foreach finding $findings {
      puts "$check FAIL: $finding"
    }
    puts "$check FAIL: [llength $findings] findings on $subject"
    exit 1
  }
  puts "$check PASS: $subject"
}
