# Stage reports

# Worst slack over all corners
report_tns > $report.tns.txt
report_tns -min >> $report.tns.txt
report_wns > $report.wns.txt
report_worst_slack -max >> $report.wns.txt
report_worst_slack -min >> $report.wns.txt

# Paths and clocks of each corner
foreach corner $flow_corners {
  report_checks -path_delay max -scenes $corner -format slack_only > $report.$corner.slack.txt
  report_checks -path_delay min -scenes $corner -format slack_only >> $report.$corner.slack.txt
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} > $report.$corner.setup.txt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew cap fanout} > $report.$corner.hold.txt
  report_clock_skew -scenes $corner > $report.$corner.clocks.txt
  report_clock_skew -hold -scenes $corner >> $report.$corner.clocks.txt
  report_clock_latency -scenes $corner >> $report.$corner.clocks.txt
}

# Reset paths
set reset_report ${report}_resets.txt
source flow/reset_report.tcl

# Area and limits
report_design_area > $report.area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.txt
report_worst_slack -max
report_worst_slack -min
