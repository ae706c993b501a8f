// =============================================================================
// scan_shift.vlt : Verilator build of the partition as its own block
// =============================================================================

`verilator_config

hier_block -module "kkr_lane"
