# =============================================================================
# stage_report.tcl : setup, hold and design rules after a stage
# =============================================================================

proc stage_report {prefix} {
  set report $prefix.rpt
  puts "setup and hold, both corners"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  foreach corner {SS FF} {
    puts [format "%s: setup %.1f ps, hold %.1f ps" $corner \
      [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] max]}] \
      [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min]}]]
  }

  report_worst_slack -max > $report
  report_worst_slack -min >> $report
  report_tns >> $report
  report_checks -path_delay max -group_path_count 20 -format end >> $report
  report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 20 -format end >> $report
  report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area >> $report
}
