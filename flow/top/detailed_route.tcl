# =============================================================================
# detailed_route.tcl : detailed route and antenna check
# =============================================================================

source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(TOP_BUILD)/5_1_shift.odb

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -output_drc $::env(TOP_BUILD)/5_2_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

# Markers left by the router stop the flow
set drc_file [open $::env(TOP_BUILD)/5_2_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $drc_file]]
close $drc_file
puts "detailed route: $markers markers left"

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

# The kit has no antenna rules, so this check can only find nothing
check_antennas -report_file $::env(TOP_BUILD)/5_2_route_antenna.rpt

if {$markers > 0} {
  write_db $::env(TOP_BUILD)/5_2_route_markers.odb
  error "detailed route left $markers markers in $::env(TOP_BUILD)/5_2_route_drc.rpt"
}
write_db $::env(TOP_BUILD)/5_2_route.odb
