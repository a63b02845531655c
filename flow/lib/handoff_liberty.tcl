# Liberty for the hand-off's timing sessions, as sign-off reads it, and their slack figures

# The platform's clock gates (ICG*) give their CLK to GCLK arc as a falling arc under
# the condition "(ENA) + (!ENA * SE)". When case analysis holds SE high (test_mode in
# shift), the timer takes that arc alone, so the gate passes no rising edge and every
# register behind it loses its clock. Sign-off reads the cells without the condition,
# and so do these sessions, from a copy in TMPDIR that is deleted once it is read.
proc read_handoff_liberty { path } {
  if { [file extension $path] ne ".lib" } {
    read_liberty $path
    return
  }
  set source [open $path]
  set text [read $source]
  close $source
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if { $count == 0 } {
    read_liberty $path
    return
  }
  set sink [file tempfile copy [file tail $path]]
  puts -nonewline $sink $text
  close $sink
  read_liberty $copy
  file delete $copy
}

# Worst slack in ps over the paths that find_timing_paths gives for these options
proc worst_ps { side args } {
  set worst {}
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args] {
    set slack [sta::time_sta_ui [$end slack]]
    if { $worst eq {} || $slack < $worst } {
      set worst $slack
    }
  }
  return [expr { $worst eq {} ? "none" : [format %.3f $worst] }]
}
