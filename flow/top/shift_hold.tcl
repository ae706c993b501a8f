# =============================================================================
# shift_hold.tcl : hold repair of the top in shift mode
# =============================================================================

source $::env(FLOW_DIR)/top/corners.tcl
set check_only [expr {[info exists ::env(CHECK_ONLY)] && $::env(CHECK_ONLY)}]
read_db $::env(TOP_BUILD)/[expr {$check_only ? "5_1_shift" : "5_1_grt"}].odb

set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}
set_routing_layers -signal M2-M7 -clock M4-M7
source $::env(FLOW_DIR)/top/stage_report.tcl

# -----------------------------------------------------------------------------
# Functional timing after the repair
# -----------------------------------------------------------------------------

if {$check_only} {
  read_constraints $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  stage_report $::env(TOP_BUILD)/5_1_shift_func
  exit
}

# -----------------------------------------------------------------------------
# Hold repair on the shift constraints
# -----------------------------------------------------------------------------

# Run R1 left the register port 53.6 ps short of hold in shift mode, where
# scan_clk reaches it through its own root mux
read_constraints $::env(TOP_SHIFT_SDC)
set_propagated_clock [all_clocks]
# The margin covers the step from global-route estimates to extracted
# wires. At 10 ps, run R19's ECO stage still had to buffer 208 shift-mode
# register inputs after detailed routing, and the incremental route around
# them did not converge; shift-mode setup has over 400 ps to spare.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 20

# Every net is routed again, with the layer reserves of global_route.tcl,
# since an incremental route around the new buffers can end in congestion
# (run R12, global route stage)
detailed_placement -max_displacement {100 120}
set_global_routing_layer_adjustment M2    0.25
set_global_routing_layer_adjustment M3    0.20
set_global_routing_layer_adjustment M4-M5 0.10
set_global_routing_layer_adjustment M6-M7 0.00
global_route \
  -congestion_report_file $::env(TOP_BUILD)/5_1_shift_congestion.rpt \
  -verbose
check_placement -verbose
global_connect

estimate_parasitics -global_routing
stage_report $::env(TOP_BUILD)/5_1_shift

write_db $::env(TOP_BUILD)/5_1_shift.odb
