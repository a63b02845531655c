# Stage report: worst paths at the slow corner, cell counts, area, Vt mix and a
# picture, written to build/LEVEL

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set prefix $::env(WORK_HOME)/$::env(REPORT_STAGE)

# Timing
tee -file $prefix.paths.rpt { report_worst_slack -max -digits 3 }
tee -file $prefix.paths.rpt -append { report_tns -max -digits 3 }
tee -file $prefix.paths.rpt -append { report_worst_slack -min -digits 3 }
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded -digits 3 >> $prefix.paths.rpt
report_checks -path_delay max -scenes slow -from [all_registers] -to [all_registers] \
  -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
  -format full_clock_expanded -digits 3 >> $prefix.paths.rpt

# Cells
set counts [dict create total 0 flops 0 scan_flops 0 clock_gates 0 buffers 0 taps 0 \
  macros 0 LVT 0 RVT 0 SLVT 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    dict incr counts macros
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [string match TAPCELL* $name] } {
    dict incr counts taps
    continue
  }
  if { [string match FILLER* $name] || [string match DECAP* $name] } {
    continue
  }
  dict incr counts total
  set cell_area [expr { $cell_area + $area }]
  if { [string match DFF* $name] || [string match SDF* $name] } { dict incr counts flops }
  if { [string match SDF* $name] } { dict incr counts scan_flops }
  if { [string match ICG* $name] } { dict incr counts clock_gates }
  if { [string match BUF* $name] || [string match HB* $name] } { dict incr counts buffers }
  switch -glob $name {
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_R { dict incr counts RVT }
    *_ASAP7_75t_SL { dict incr counts SLVT }
  }
}

# Taps count as cells for utilization, as in the placement check
set tap_area 0.0
foreach inst [$block getInsts] {
  if { [string match TAPCELL* [[$inst getMaster] getName]] } {
    set master [$inst getMaster]
    set tap_area [expr { $tap_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  }
}
set core [$block getCoreArea]
set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]
set utilization [expr { 100.0 * ($cell_area + $tap_area + $macro_area) / $core_area }]

set summary [open $prefix.summary.txt w]
dict for {key value} $counts {
  puts $summary [format "%-12s %8d" $key $value]
}
puts $summary [format "%-12s %8.1f %%" slvt_share [expr { 100.0 * [dict get $counts SLVT] / max(1, [dict get $counts total]) }]]
puts $summary [format "%-12s %10.1f um2" cell_area $cell_area]
puts $summary [format "%-12s %10.1f um2" tap_area $tap_area]
puts $summary [format "%-12s %10.1f um2" macro_area $macro_area]
puts $summary [format "%-12s %10.1f um2" core_area $core_area]
puts $summary [format "%-12s %8.1f %%" utilization $utilization]
close $summary
puts [exec cat $prefix.summary.txt]

# Picture
# The layout is drawn at two and a half times the size and scaled down, which turns
# the cells into shades and keeps the file small. Supply straps are left out.
set die [$block getDieArea]
set aspect [expr { double([$die dx]) / [$die dy] }]
set width [expr { int(min(1600, max(400, 400 * $aspect))) }]
set drawing $::env(OBJECTS_DIR)/$::env(REPORT_STAGE).png
save_image -width [expr { min(4000, int(2.5 * $width)) }] -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $drawing
exec convert $drawing -resize ${width}x -colors 32 $prefix.png
