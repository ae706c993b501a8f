# =============================================================================
# placed_views.tcl : netlist and estimated parasitics of a placed level
# =============================================================================

# Development views only, with parasitics estimated from placement whatever
# the stage of the database
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set_thread_count 2
suppress_message STA 1212

foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}] {
  read_liberty $lib
}

read_db $::env(PLACED_DB)
read_sdc $::env(PLACED_SDC)
source $platform_dir/setRC.tcl

# Clock nets are estimated only under propagated clocks, and as routed on M5
# like the flow, not at the platform's 51 ohm/um
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# Physical cells carry no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)

estimate_parasitics -placement -spef_file $::env(SPEF_OUT)

# Names in a flat layout hold slashes, which the reader would take for
# hierarchy, so the divider is changed as in the sign-off extraction.
set stream [open $::env(SPEF_OUT)]
set text [read $stream]
close $stream
regsub -line {^\*DIVIDER /$} $text {*DIVIDER |} text
set stream [open $::env(SPEF_OUT) w]
puts -nonewline $stream $text
close $stream
