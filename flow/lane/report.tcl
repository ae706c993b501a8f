# =============================================================================
# report.tcl : kkr_lane stage reports, timing and cell mix
# =============================================================================

# Setup at the slow corner, hold at the fast one where it is loaded
proc report_stage_timing {report} {
  set hold_corner [expr {"FF" in $::lib_corners ? "FF" : [lindex $::lib_corners 0]}]
  set hold_option {}
  set setup_option {}
  if {[llength $::lib_corners] > 1} {
    set hold_option [list -scenes $hold_corner]
    set setup_option [list -scenes [lindex $::lib_corners 0]]
  }

  report_worst_slack -max > $report
  report_worst_slack -min >> $report
  report_tns >> $report
  report_clock_latency {*}$setup_option >> $report
  report_checks -path_delay max -group_path_count 20 -format end {*}$setup_option >> $report
  report_checks -path_delay min -group_path_count 20 -format end {*}$hold_option >> $report
  report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 {*}$setup_option >> $report
  report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 {*}$hold_option >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# Threshold voltages, area and utilization. Taps and fill are no cells here.
proc report_cell_mix {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set cell_area 0.0
  set fill_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match TAPCELL* [$master getName]]} {
      continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
      set fill_area [expr {$fill_area + $area}]
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    set cell_area [expr {$cell_area + $area}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  set report_file [open $report a]
  puts $report_file [format "cells %d, cell area %.1f um2, utilization %.1f%%, SLVT share %.1f%%, fill area %.1f um2" \
    $cells $cell_area [expr {100.0 * $cell_area / $core_area}] [expr {100.0 * $slvt / $cells}] $fill_area]
  close $report_file
}
