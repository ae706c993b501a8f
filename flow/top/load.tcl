# =============================================================================
# load.tcl : kit, SRAM and partition views of the top level
# =============================================================================

source $::env(FLOW_DIR)/common/platform.tcl

read_lef $::env(LANE_VIEWS)/kkr_lane.lef
read_liberty $::env(LANE_VIEWS)/kkr_lane_ss.lib
