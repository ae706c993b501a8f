# =============================================================================
# top_views.tcl : detmold_kkr abstract and timing model, one corner
# =============================================================================

source $::env(FLOW_DIR)/common/platform.tcl

set build_dir $::env(TOP_BUILD)
set out_dir   $::env(HANDOFF_DIR)
set corner    [string tolower $lib_corners]

read_lef $::env(LANE_VIEWS)/kkr_lane.lef
read_liberty $::env(LANE_VIEWS)/kkr_lane_$corner.lib
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# write_timing_model counts an input's driving cell into every arc of that
# input, so the model is written from a copy of the constraints without
# set_driving_cell. The chip supplies its own drivers.
set sdc_in [open $::env(TOP_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set view_sdc $out_dir/detmold_kkr_views_$corner.sdc
set sdc_out [open $view_sdc w]
puts $sdc_out [regsub -all -line {^set_driving_cell .*$} $sdc_text {}]
close $sdc_out

set ::clock_tree_built 1
read_constraints $view_sdc
file delete $view_sdc
source $::env(FLOW_DIR)/common/timing_view.tcl
set_view_input_slews {core_clk lane_clk* cfg_clk scan_clk}

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

set view $out_dir/detmold_kkr_$corner.lib
write_timing_model -library_name detmold_kkr_$corner -cell_name detmold_kkr $view.partial
limit_view_input_slews $view.partial
file rename -force $view.partial $view

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/detmold_kkr.lef
}
