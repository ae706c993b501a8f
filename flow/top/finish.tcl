# =============================================================================
# finish.tcl : fill, final database, parasitics and reports
# =============================================================================

source $::env(FLOW_DIR)/top/corners.tcl
read_db $::env(TOP_BUILD)/5_5_swap.odb

# -----------------------------------------------------------------------------
# Taps in every window
# -----------------------------------------------------------------------------

# Sign-off judges the 30 um latch-up rule on clips of about 10 um, and
# run R10 marked 58 of them that held no tap (see window_taps.tcl). Extra
# taps go into free sites before the fill. A square counts the partitions'
# own taps, from their final DEF, and none of 9 um that holds the top's
# logic may be without a tap.
source $::env(FLOW_DIR)/common/window_taps.tcl
read_partition_taps kkr_lane $::env(LANE_VIEWS)/6_final.def
# The count before the extra taps shows the check failing on a layout
# that lacks them
check_tap_windows 9
add_window_taps 6.0 12 1.0 window_tap
if {[fill_tap_windows 9 window_fill] > 0} {
  error "squares of 9 um without a tap are left"
}

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# Plain fillers only, because decap cells carry M1 that can break spacing to
# wires already routed. Each threshold flavour needs its own, since a gap is
# filled to match the implant of its neighbours.
set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}
filler_placement $fillers

# The trunk is routed and needs no protection, and global_connect skips any
# dont_touch cell
foreach inst [[ord::get_db_block] getInsts] {
  $inst setDoNotTouch 0
}
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Final database
# -----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
write_db $::env(TOP_BUILD)/6_final.odb
write_def $::env(TOP_BUILD)/6_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $::env(TOP_BUILD)/6_final.v

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners read one SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(TOP_BUILD)/6_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $::env(TOP_BUILD)/6_final.spef
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]

source $::env(FLOW_DIR)/top/stage_report.tcl
stage_report $::env(TOP_BUILD)/6_final
source $::env(FLOW_DIR)/top/clock_report.tcl
report_clocks $::env(TOP_BUILD)/6_final_clock.rpt
