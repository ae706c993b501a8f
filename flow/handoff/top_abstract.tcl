# =============================================================================
# top_abstract.tcl : detmold_kkr abstract LEF
# =============================================================================

source $::env(FLOW_DIR)/common/platform.tcl

read_lef $::env(HANDOFF_LANE_LEF)
read_db $::env(HANDOFF_TOP_BUILD)/6_final.odb

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/detmold_kkr.lef
