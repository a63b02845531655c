# Final timing of a partition: slack, clock latency and skew at each corner, with
# the extracted parasitics read for every corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

set report $::env(WORK_HOME)/6_final.timing.rpt
tee -file $report { report_clock_min_period }
tee -file $report -append { report_worst_slack -max -digits 3 }
tee -file $report -append { report_worst_slack -min -digits 3 }
tee -file $report -append { report_tns -max -digits 3 }
tee -file $report -append { report_tns -min -digits 3 }
foreach corner $::env(CORNERS) {
  tee -file $report -append "puts {corner $corner}"
  tee -file $report -append "report_checks -path_delay min_max -scenes $corner -format end -digits 3"
  tee -file $report -append "report_clock_latency -scenes $corner -include_internal_latency -digits 3"
  tee -file $report -append "report_clock_skew -setup -scenes $corner -digits 3"
  tee -file $report -append "report_clock_skew -hold -scenes $corner -digits 3"
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $report
