# =============================================================================
# platform.tcl : ASAP7 LEF and slow-corner Liberty for OpenROAD
# =============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

set_thread_count $::env(THREADS)

# Output-pin timing groups in the kit's Liberty
suppress_message STA 1212

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

foreach macro [expr {[info exists ::env(MACROS)] ? $::env(MACROS) : ""}] {
  read_lef $platform_dir/lef/$macro.lef
  read_liberty $lib_dir/$macro.lib
}

# A constraint that matches nothing stops the run
proc read_constraints {sdc_file} {
  tee -variable messages [list read_sdc $sdc_file]
  set misses [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $messages]
  if {[llength $misses] > 0} {
    error "[llength $misses] SDC warnings in $sdc_file"
  }
}
