# =============================================================================
# write_netlist.tcl : Verilog netlist of a placed database
# =============================================================================

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
