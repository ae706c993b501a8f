# =============================================================================
# repair.tcl : timing repair on propagated clocks, setup SS, hold FF
# =============================================================================

source $::env(FLOW_DIR)/top/corners.tcl
read_db $::env(TOP_BUILD)/4_2_tree.odb

# Port budgets now count from the mean clock arrival at the registers
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}
set_routing_layers -signal M2-M7 -clock M4-M7

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# scan_en and test_mode are held by case analysis in the constraints, which
# leaves their nets unbuffered (scan_en has 2,700 pins) and the shift paths
# without hold repair. Both are freed to buffer them, and scan_en stays free
# for the timing repair. The slew margin covers the step from the placement
# estimate to extracted wires, which turned 88 slew misses into 576.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]

# Setup binds at SS and hold at FF. The hold margin covers the same step.
set hold_margin 15
repair_timing -setup -skip_last_gasp -skip_size_down
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Legal placement
# -----------------------------------------------------------------------------

detailed_placement -max_displacement {100 120}
check_placement -verbose
global_connect

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
source $::env(FLOW_DIR)/top/stage_report.tcl
stage_report $::env(TOP_BUILD)/4_cts
source $::env(FLOW_DIR)/top/clock_report.tcl
report_clocks $::env(TOP_BUILD)/4_cts_clock.rpt

write_db $::env(TOP_BUILD)/4_cts.odb
