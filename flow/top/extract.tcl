# =============================================================================
# extract.tcl : parasitics of the routed top for its repair
# =============================================================================

source $::env(FLOW_DIR)/top/corners.tcl
# The routed database by default, or the stage named by EXTRACT_STAGE
set stage [expr {[info exists ::env(EXTRACT_STAGE)] ? $::env(EXTRACT_STAGE) : "5_2_route"}]
read_db $::env(TOP_BUILD)/$stage.odb

# Extraction drops the router's patches, so this session writes no database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(TOP_BUILD)/$stage.spef
