# =============================================================================
# pdn.tcl : kkr_lane rails and M5 supply straps
# =============================================================================

source $::env(FLOW_DIR)/common/platform.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The M5 straps are the partition's supply pins, joined from above by the
# top. The top's analysis feeds each strap's share of the partition current
# in at the strap's middle, so the straps are wide enough for a via array of
# six cuts under the top's M6 strap there. The stacks down to the M2 rails
# stay two cuts wide, so that they block no more M3 tracks than narrow
# straps did.
define_pdn_grid -name lane -voltage_domains CORE -pins M5
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.408 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5} -max_columns 2
pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build_dir/2_pdn.odb
