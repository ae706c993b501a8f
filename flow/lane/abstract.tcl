# =============================================================================
# abstract.tcl : kkr_lane abstract LEF for the top level
# =============================================================================

source $::env(FLOW_DIR)/common/platform.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/$::env(VIEW_STAGE).odb

# M1 to M5 are blocked whole, because the partition routes on all of them.
# The M5 supply straps stay pins, for the top's grid to join from M6. The
# file is written under a temporary name and handed to make as .new, which
# puts it in place only when its content changed.
write_abstract_lef -bloat_occupied_layers $build_dir/kkr_lane.lef.partial
file rename -force $build_dir/kkr_lane.lef.partial $build_dir/kkr_lane.lef.new
