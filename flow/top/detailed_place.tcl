# =============================================================================
# detailed_place.tcl : repair, legal placement and placed timing at SS
# =============================================================================

source $::env(FLOW_DIR)/top/load.tcl
read_db $::env(TOP_BUILD)/3_place_gp.odb
read_constraints $::env(TOP_SDC)
source $platform_dir/setRC.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}
set_routing_layers -signal M2-M7 -clock M4-M7

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp

# -----------------------------------------------------------------------------
# Legal placement
# -----------------------------------------------------------------------------

# Repair can leave a buffer over the middle of a partition, 109 um from the
# nearest row, beyond the legalizer's default reach
detailed_placement -max_displacement {100 120}
optimize_mirroring
check_placement -verbose

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
report_tns

set report $::env(TOP_BUILD)/3_place_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

# SLVT share of the top's own cells
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

write_db $::env(TOP_BUILD)/3_place_dp.odb
