# Flat timing session of the whole design: final netlists of the three levels,
# their SPEF, the committed SDC of one mode, one corner

source [file join [file dirname [info script]] measure.tcl]

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set sdc_file $::env(CHECK_SDC)
set netlists [dict create {*}$::env(CHECK_NETLISTS)]
set spefs [dict create {*}$::env(CHECK_SPEFS)]
set missing {}
foreach file [concat [dict values $netlists] [dict values $spefs] [list $sdc_file]] {
  if { ![file exists $file] } {
    lappend missing $file
  }
}
if { [llength $missing] } {
  foreach file $missing {
    puts "$check_name FAIL: cannot run, $file does not exist"
  }
  exit 1
}

# Libraries of the corner
# The bank's flow lists every standard-cell library and the SRAM's.
set setting [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
foreach library [flow_setting $::env(CHECK_CONFIG) $setting] {
  read_liberty $library
}

# Netlists, partitions first, linked at the top
foreach level {btb_scanner btb_bank btb} {
  read_verilog [dict get $netlists $level]
}
link_design btb

# Parasitics of every level, each bank copy under its own instance
read_spef [dict get $spefs btb]
read_spef -path u_scanner [dict get $spefs btb_scanner]
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  read_spef -path $bank [dict get $spefs btb_bank]
}

# Constraints as sign-off reads them, with the tree built
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The SRAM has a typical view only, so its delays get 10% each way, as in the
# bank's own constraints.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Clock gates
# The timer drops the rising clock arc of the ASAP7 clock gate once its enable or
# test enable is known to be 1, because the cell's Liberty gives that arc only as
# the default beside conditional ones. In shift mode scan_en and test_mode hold
# every test enable at 1, so no rising edge got past a gate. We hold the test
# enables at 0 instead and leave the enables free, so that the clock takes the arc
# of an open gate. Flops that were clocked before keep their arrivals exactly.
suppress_msg 1521
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] -filter "name == SE"]

# Arrivals of the propagated rising edge of a clock (clk unless named) at a pin, in
# ps, on the min or max side
proc clk_arrivals { pin side { clock clk } } {
  set times {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop" [$path tag]] } {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  return $times
}

puts "flat session: $mode mode, $corner corner, [llength [get_cells -hierarchical *]] instances"
