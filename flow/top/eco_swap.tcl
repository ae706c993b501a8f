# =============================================================================
# eco_swap.tcl : functional setup and slew after the ECO, on its own wires
# =============================================================================

# The ECO stage (eco.tcl) times shift mode only, on the extraction made
# before it. Run R10 then missed functional setup by 2.8 ps at SS on one
# endpoint, u_history.u_ram_b0_c5.u_macro/rdata_out[31] into
# u_err_input.e2_sample[3], through an INVx1 and an AO21x1 of the regular
# threshold voltage. This stage reads the ECO's database with a fresh
# extraction, swaps every cell on a functional path under the margin one
# threshold voltage faster, and swaps the drivers of pins over the slew
# limit. A swap keeps the footprint, so no wire changes.
#
# CHECK_ONLY=1 reads the result in shift mode and reports it: swaps make
# paths faster, which could take hold below zero there.

source $::env(FLOW_DIR)/top/corners.tcl
set check_only [expr {[info exists ::env(CHECK_ONLY)] && $::env(CHECK_ONLY)}]
read_db $::env(TOP_BUILD)/[expr {$check_only ? "5_5_swap" : "5_4_eco"}].odb
foreach corner {SS FF} {
  read_spef -corner $corner $::env(TOP_BUILD)/5_4_eco.spef
}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/top/stage_report.tcl

if {$check_only} {
  read_constraints $::env(TOP_SHIFT_SDC)
  set_propagated_clock [all_clocks]
  stage_report $::env(TOP_BUILD)/5_5_swap_shift
  exit
}

read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/common/vt_swap.tcl

puts "before the swaps"
report_worst_slack -max
report_worst_slack -min

# The flow's extraction read sign-off's slews up to 5 ps low and its slack
# within a few ps, so both get a margin: 310 ps against the cells' 320, and
# 10 ps of setup
set_max_transition 310 [current_design]
swap_slew_drivers
swap_setup_paths 10 SS
swap_hold_paths 3 FF SS 40

puts "after the swaps"
stage_report $::env(TOP_BUILD)/5_5_swap
write_db $::env(TOP_BUILD)/5_5_swap.odb
