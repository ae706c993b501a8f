# =============================================================================
# global_route.tcl : global route of M2 to M7 and timing on its wires
# =============================================================================

source $::env(FLOW_DIR)/top/corners.tcl
read_db $::env(TOP_BUILD)/4_3_tune.odb

set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# M8 and M9 carry the supply mesh alone. The partitions' LEF blocks M1 to M5,
# so only M6 and M7 cross them.
set_routing_layers -signal M2-M7 -clock M4-M7

# The raw sample, coefficient and wrap buses all run along the south strip
# west of the spine, which a flat 25% reserve left with 1,800 overflows. M6
# and M7 hold no cell pins and need no reserve, and M4 and M5 little.
set_global_routing_layer_adjustment M2    0.25
set_global_routing_layer_adjustment M3    0.20
set_global_routing_layer_adjustment M4-M5 0.10
set_global_routing_layer_adjustment M6-M7 0.00
global_route \
  -congestion_report_file $::env(TOP_BUILD)/5_1_grt_congestion.rpt \
  -verbose

# -----------------------------------------------------------------------------
# Design repair
# -----------------------------------------------------------------------------

# Design rules first, with the margin for extracted wires
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20

# -----------------------------------------------------------------------------
# Timing repair on routed wires
# -----------------------------------------------------------------------------

# Run T5 came to global route 101 ps short on long nets of the south strip,
# which the repair after the tree saw as placement estimates. Setup is
# repaired without removing buffers, which took hold buffers out in run T3,
# and hold is repaired again after it.
# Run R2 left u_reg_port.hold_wdata[8] at global route on an INVx1 that
# drove 64.8 fF at 822 ps, after the design repair, so setup repair sizes no
# gate down and the design rules are repaired again before hold.
repair_timing -setup -skip_buffer_removal -skip_last_gasp -skip_size_down
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]

# The repairs' buffers are legalized and every net is routed again. Run R12,
# from a clean checkout, placed 213 hold buffers here, mostly at the scan
# inputs of the south strip's coefficient registers and of the history
# registers in the spine, and the incremental route of the moved nets ended
# with congestion (GRT-0116), while the first route had reached no overflow
# after nine extra iterations. A full route can rip up the old nets around
# the new cells, which the incremental one leaves in place.
detailed_placement -max_displacement {100 120}
global_route \
  -congestion_report_file $::env(TOP_BUILD)/5_1_grt_congestion_repaired.rpt \
  -verbose
check_placement -verbose
global_connect

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
source $::env(FLOW_DIR)/top/stage_report.tcl
stage_report $::env(TOP_BUILD)/5_1_grt
source $::env(FLOW_DIR)/top/clock_report.tcl
report_clocks $::env(TOP_BUILD)/5_1_grt_clock.rpt

write_db $::env(TOP_BUILD)/5_1_grt.odb
