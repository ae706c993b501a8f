# =============================================================================
# route_repair.tcl : kkr_lane setup repair by threshold voltage
# =============================================================================

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/lane/report.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/5_2_route.odb
foreach corner $lib_corners {
  if {[llength $lib_corners] > 1} {
    read_spef -corner $corner $build_dir/5_2_route.spef
  } else {
    read_spef $build_dir/5_2_route.spef
  }
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# -----------------------------------------------------------------------------
# Threshold voltage swaps
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/vt_swap.tcl
swap_setup_paths 10 [lindex $lib_corners 0]

# -----------------------------------------------------------------------------
# Slew on routed wires
# -----------------------------------------------------------------------------

# Run L1 left 27 pins over the 320 ps limit at SS after routing (the repair at
# global route sees smaller wire loads)
swap_slew_drivers

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

report_stage_timing $build_dir/5_3_repair_timing.rpt
report_cell_mix $build_dir/5_3_repair_timing.rpt

write_db $build_dir/5_3_repair.odb
