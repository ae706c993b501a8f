# =============================================================================
# extract.tcl : kkr_lane parasitics of a routed database
# =============================================================================

source $::env(FLOW_DIR)/common/platform.tcl

set build_dir $::env(BUILD_DIR)
set stage     $::env(EXTRACT_STAGE)
read_db $build_dir/$stage.odb

# Extraction drops the router's patches, so this session writes no database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
