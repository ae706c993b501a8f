# =============================================================================
# abstract.tcl : kkr_lane abstract LEF for the top level
# =============================================================================

source $::env(FLOW_DIR)/common/platform.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/3_place_dp.odb

write_abstract_lef -bloat_occupied_layers $build_dir/kkr_lane.lef
