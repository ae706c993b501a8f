# =============================================================================
# finish.tcl : kkr_lane fill, final database, parasitics, reports
# =============================================================================

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/lane/report.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/5_3_repair.odb

# -----------------------------------------------------------------------------
# Taps in every window
# -----------------------------------------------------------------------------

# Sign-off judges the 30 um latch-up rule on clips of about 10 um, and
# run R10 marked 58 of them in the partition that held no tap (see
# window_taps.tcl). Extra taps go into free sites before the fill, and no
# square of 9 um that holds logic may be without one.
source $::env(FLOW_DIR)/common/window_taps.tcl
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

# Plain fillers only, in each threshold voltage so that a gap takes the
# implant of its neighbours. The decap cells carry M1 inside, which can
# break spacing to wires that are already routed.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Final database
# -----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $build_dir/6_final.v

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The kit has one set of extraction rules, so every corner reads one SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef

foreach corner $lib_corners {
  if {[llength $lib_corners] > 1} {
    read_spef -corner $corner $build_dir/6_final.spef
  } else {
    read_spef $build_dir/6_final.spef
  }
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
report_stage_timing $build_dir/6_final_timing.rpt
report_cell_mix $build_dir/6_final_timing.rpt
