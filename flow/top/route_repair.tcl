# =============================================================================
# route_repair.tcl : setup and slew repair on the routed top
# =============================================================================

source $::env(FLOW_DIR)/top/corners.tcl
read_db $::env(TOP_BUILD)/5_2_route.odb
foreach corner {SS FF} {
  read_spef -corner $corner $::env(TOP_BUILD)/5_2_route.spef
}
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Threshold voltage swaps
# -----------------------------------------------------------------------------

# Run R1 ended with 77 pins over the slew limit at SS and nothing repaired
# after detailed routing. Drivers and cells of short paths move to a faster
# flavour, which needs no new routes.
source $::env(FLOW_DIR)/common/vt_swap.tcl
swap_slew_drivers
swap_setup_paths 5 SS

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/top/stage_report.tcl
stage_report $::env(TOP_BUILD)/5_3_repair

write_db $::env(TOP_BUILD)/5_3_repair.odb
