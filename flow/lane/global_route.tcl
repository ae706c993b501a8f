# =============================================================================
# global_route.tcl : kkr_lane global route and timing on its wires
# =============================================================================

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/lane/report.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/4_cts.odb

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# Signals stay on M2 to M5 and reach the cells' M1 pins from M2. The top
# routes above the partition from M6.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
global_route \
  -congestion_report_file $build_dir/5_1_grt_congestion.rpt \
  -verbose

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# The coefficient fan-out trees of the linearizer are longer on their routes
# than the placement estimate, so they are repaired again here. Legalizing
# the repair and routing its nets again cost about 35 ps of setup, and a
# second repair after that only moved the loss elsewhere, so setup is
# repaired once with a margin that covers it.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 40
repair_timing -hold -hold_margin 10

# Timing repair left long nets over the slew limit (381 ps at a port buffer
# against 320), so slew is repaired again, with a fifth in hand for the
# nets that legalizing moves
repair_design -slew_margin 20 -cap_margin 20

# The nets of legalized cells are routed again from scratch. Routed
# incrementally, in this crowded M3 they took over twenty minutes of maze
# routing, where the whole partition routes in two.
detailed_placement
check_placement -verbose
global_connect
global_route -congestion_report_file $build_dir/5_1_grt_congestion.rpt

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
report_stage_timing $build_dir/5_1_grt_timing.rpt
report_cell_mix $build_dir/5_1_grt_timing.rpt

write_db $build_dir/5_1_grt.odb
