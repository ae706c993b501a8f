# =============================================================================
# views.tcl : kkr_lane Liberty timing model, one corner a session
# =============================================================================

source $::env(FLOW_DIR)/common/platform.tcl

set build_dir $::env(BUILD_DIR)
set stage     $::env(VIEW_STAGE)
set corner    [string tolower $lib_corners]
read_db $build_dir/$stage.odb

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The routed partition has its extracted SPEF. A globally routed one is
# estimated from the routes stored in its database, because routing it again
# gives other routes and other timing.
source $platform_dir/setRC.tcl
if {[file exists $build_dir/$stage.spef]} {
  read_spef $build_dir/$stage.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -global_routing
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# write_timing_model counts an input's driving cell into every arc of that
# input, the clock ports too, so the model is written from a copy of the
# constraints without set_driving_cell. The top supplies its own drivers.
set sdc_in [open $::env(SDC_FILE)]
set sdc_text [read $sdc_in]
close $sdc_in
set view_sdc $build_dir/kkr_lane_views_$corner.sdc
set sdc_out [open $view_sdc w]
puts $sdc_out [regsub -all -line {^set_driving_cell .*$} $sdc_text {}]
close $sdc_out

set ::clock_tree_built 1
read_constraints $view_sdc

source $::env(FLOW_DIR)/common/timing_view.tcl
set_view_input_slews {core_clk lane_clk scan_clk}

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------

# Written under a temporary name and handed to make as .new, which puts it
# in place only when its content changed; the top never reads a part of it
set view $build_dir/kkr_lane_$corner.lib
write_timing_model -library_name kkr_lane_$corner -cell_name kkr_lane $view.partial

limit_view_input_slews $view.partial
file rename -force $view.partial $view.new
