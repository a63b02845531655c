# Manifest of the hand-off folder, run by tclsh from the project's root

set handoff $::env(HANDOFF_DIR)
set levels $::env(HANDOFF_LEVELS)
set corners $::env(HANDOFF_CORNERS)
set modes $::env(HANDOFF_MODES)
set top [lindex $levels end]

proc first_match {pattern path} {
  set source [open $path]
  while { [gets $source line] >= 0 } {
    if { [regexp $pattern $line -> value] } {
      close $source
      return $value
    }
  }
  close $source
  error "no match for $pattern in $path"
}

# Cell counts of a netlist by the start of the cell name
proc count_cells {path prefixes} {
  set source [open $path]
  set text [read $source]
  close $source
  set counts {}
  foreach prefix $prefixes {
    dict set counts $prefix [llength [regexp -all -inline -line "^\\s*$prefix\\w*\\s+\\S+\\s*\\(" $text]]
  }
  return $counts
}

set manifest [open $handoff/MANIFEST.txt w]
puts $manifest "Uganda-BTB hand-off views"
puts $manifest ""

# Source
set commit [exec git rev-parse HEAD]
set changes [split [string trimright [exec git status --porcelain]] "\n"]
puts $manifest "Commit: $commit"
if { [llength $changes] == 0 } {
  puts $manifest "Checkout: clean"
} else {
  puts $manifest "Checkout: not clean, [llength $changes] files changed or untracked:"
  foreach change $changes {
    puts $manifest "  $change"
  }
}
puts $manifest "Written: [clock format [clock seconds] -format {%Y-%m-%d %H:%M UTC} -gmt 1]"
foreach {level results} $::env(HANDOFF_SOURCES) {
  puts $manifest "Final layout of $level: $results"
}
file stat $::env(HANDOFF_BUILD) layouts
set own(dev) ""
set own(ino) ""
if { [file exists build] } {
  file stat build own
}
if { "$layouts(dev) $layouts(ino)" ne "$own(dev) $own(ino)" } {
  puts $manifest "The layouts come from another build folder than this checkout's, so they need
not have been built from the commit above."
}
puts $manifest "Tools: OpenROAD [string trim [exec openroad -version]], [exec klayout -v]"
puts $manifest ""

# Caveats
puts $manifest "What the views rest on"
puts $manifest ""
puts $manifest "The top instantiates btb_scanner once and btb_bank four times. Their own LEF,
Liberty, netlists and SPEF are in their folders and are not repeated in the top's,
so a flat view of the design reads all three folders (the top's SPEF holds the top's
own nets only)."
puts $manifest ""
set sram_lib $::env(HANDOFF_SRAM_LIB)
set sram_corner "[first_match {nom_voltage\s*:\s*([0-9.]+)} $sram_lib] V, [first_match {nom_temperature\s*:\s*([-0-9.]+)} $sram_lib] C"
puts $manifest "The SRAM fakeram_256x128 is the ASAP7 platform's abstract SRAM of
OpenROAD-flow-scripts: a LEF and one Liberty model at the typical corner
($sram_corner). The bank's slow and fast views, and the top's through
them, use that typical model at every corner, so every figure through an SRAM (its
access and setup times, its power) is an estimate. The platform has no layout of it:
its GDS cell is empty in btb_bank.gds and btb.gds (see below), and integration must
put the real macro's layout under that cell name."
puts $manifest ""
puts $manifest "The platform has one set of extraction rules ([file tail $::env(RCX_RULES)]). The SPEF
files of a level are therefore one extraction of its final layout, written under the
name of each sign-off corner (slow, typical and fast), and they are identical."
puts $manifest ""
puts $manifest "Each level has two kinds of SDC. A chip-level timing run reads the plain ones,
LEVEL_MODE_CORNER.plain.sdc, for the mode (func or shift) and at the corner (slow,
typical or fast) that it times. They need no other file. Every port delay is a number
against its clock, counted from the clock source, and the clocks are propagated. The
numbers hold for this layout only, because each is the committed budget moved by the
clock arrival at the register that sign-off times the ports from (late for maximum,
early for minimum delays), as the header of each file lists."
puts $manifest ""
puts $manifest "LEVEL_func.sdc and LEVEL_shift.sdc are the committed constraints, the source
that the sign-off command reads. They source /opt/signoff/sdc.tcl, which sets each port
budget against that register (-reference_pin), and the functional mode holds scan_en
and test_mode only where the Tcl variable SIGNOFF_MODE is defined. So they can be read
only where the sign-off command is installed, after the final netlist and its SPEF, and
with the Tcl variables clock_tree_built set to 1 and SIGNOFF_MODE to the mode."
puts $manifest ""
foreach level $levels {
  foreach mode $modes {
    foreach corner $corners {
      set log $handoff/logs/check/${level}_${mode}_$corner.log
      if { ![file exists $log] || [catch { exec grep -q "^HANDOFF-SDC PASS" $log }] } {
        error "${level}_${mode}_$corner.plain.sdc has not passed check-handoff-sdc (see $log)"
      }
    }
  }
}
puts $manifest "Every plain SDC was read back on its level's netlist and SPEF below with no
sign-off helper. Its worst setup and hold slack, over all paths and over the paths
from inputs and to outputs, came within 0.5 ps of the committed file's as sign-off
reads it on the final layout (make check-handoff-sdc, logs/check/)."
puts $manifest ""

# GDS contents
puts $manifest "GDS contents (KLayout)"
puts $manifest ""
set report [open $::env(HANDOFF_GDS_REPORT)]
puts -nonewline $manifest [read $report]
close $report
puts $manifest ""

# Files
puts $manifest "Files (bytes, SHA-256)"
foreach level $levels {
  puts $manifest ""
  set folder $handoff/$level
  set files [list $level.gds "layout[expr {$level eq $top ? ", with both partitions and the SRAM cell merged in" : ""}]"]
  lappend files $level.lef "abstract of the final layout: pins, supply pins and obstructions"
  foreach corner $corners {
    set lib $folder/${level}_$corner.lib
    set voltage [first_match {nom_voltage\s*:\s*([0-9.]+)} $lib]
    set temperature [first_match {nom_temperature\s*:\s*([-0-9.]+)} $lib]
    lappend files ${level}_$corner.lib "timing model at the $corner corner ($voltage V, $temperature C)"
  }
  set counts [count_cells $folder/$level.v {SDF DFF DHL DLL}]
  set flops "[dict get $counts SDF] scan flops, [dict get $counts DFF] other flops"
  set latches [expr {[dict get $counts DHL] + [dict get $counts DLL]}]
  if { $latches == 1 } {
    append flops ", 1 latch"
  } elseif { $latches > 1 } {
    append flops ", $latches latches"
  }
  lappend files $level.v "final netlist with scan stitched ($flops)"
  lappend files $level.pg.v "final netlist with supply pins, the same instances"
  foreach corner $corners {
    lappend files ${level}_$corner.spef "parasitics of the final layout for the $corner corner"
  }
  set names {func functional shift "scan shift"}
  foreach mode $modes {
    lappend files ${level}_$mode.sdc \
      "committed constraints of the [dict get $names $mode] mode, the source that the sign-off command reads"
  }
  foreach mode $modes {
    foreach corner $corners {
      lappend files ${level}_${mode}_$corner.plain.sdc \
        "plain constraints of the [dict get $names $mode] mode, read by chip-level timing at the $corner corner"
    }
  }
  foreach {name text} $files {
    set path $folder/$name
    if { ![file exists $path] } {
      error "$path is missing"
    }
    set digest [lindex [exec sha256sum $path] 0]
    puts $manifest "$level/$name  [file size $path]  $digest"
    puts $manifest "  $text"
  }
}
puts $manifest ""
puts $manifest "logs/ holds the log of each session that wrote these files, the sign-off figures
that each plain SDC was checked against (LEVEL_MODE_CORNER.figures), and the logs of
that check (logs/check/)."
close $manifest
