# =============================================================================
# synth_report.tcl : cell mix and slow-corner paths of a netlist
# =============================================================================

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro [expr {[info exists ::env(MACROS)] ? $::env(MACROS) : ""}] {
  read_liberty $lib_dir/$macro.lib
}

read_verilog $::env(BUILD_DIR)/1_synth.v
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)

# -----------------------------------------------------------------------------
# Cell mix
# -----------------------------------------------------------------------------

# Black boxes and macros are counted apart from standard cells
foreach class {flops buffers ties logic other slvt} {
  set count($class) 0
}
set area 0.0
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  set name [get_property $cell ref_name]
  if {$lib_cell eq "" || ![string match *_ASAP7_75t_* $name]} {
    incr count(other)
    continue
  }
  set area [expr {$area + [get_property $lib_cell area]}]
  if {[string match *_SL $name]} {
    incr count(slvt)
  }
  switch -regexp -- $name {
    {^(DFF|SDF|DHL|DLL)} { incr count(flops) }
    {^(BUF|INV|HB)}      { incr count(buffers) }
    {^TIE}               { incr count(ties) }
    default              { incr count(logic) }
  }
}
set cells [expr {$count(flops) + $count(buffers) + $count(ties) + $count(logic)}]

puts [format "%-28s %10d" "standard cells" $cells]
puts [format "%-28s %10d" "  flops" $count(flops)]
puts [format "%-28s %10d" "  buffers and inverters" $count(buffers)]
puts [format "%-28s %10d" "  ties" $count(ties)]
puts [format "%-28s %10d" "  logic" $count(logic)]
puts [format "%-28s %10d" "macros and black boxes" $count(other)]
puts [format "%-28s %10.1f" "cell area (um2)" $area]
puts [format "%-28s %9.1f%%" "SLVT share" [expr {100.0 * $count(slvt) / $cells}]]

# -----------------------------------------------------------------------------
# Paths without wires
# -----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 1 -digits 1
