# =============================================================================
# corners.tcl : slow and fast views for the stages after placement
# =============================================================================

set ::env(CORNERS) "SS FF"
source $::env(FLOW_DIR)/common/platform.tcl

# The corners differ in a few arcs of the SIMPLE cells
suppress_message STA 1111

# -----------------------------------------------------------------------------
# Partition views
# -----------------------------------------------------------------------------

read_lef $::env(LANE_VIEWS)/kkr_lane.lef
read_liberty -corner SS $::env(LANE_VIEWS)/kkr_lane_ss.lib

# The slow view stands in at the fast corner until the partition has its own
set lane_fast_view $::env(LANE_VIEWS)/kkr_lane_ff.lib
if {![file exists $lane_fast_view]} {
  utl::warn FLW 20 "no $lane_fast_view, so the slow view stands in at the fast corner"
  set lane_fast_view $::env(LANE_VIEWS)/kkr_lane_ss.lib
}
read_liberty -corner FF $lane_fast_view
