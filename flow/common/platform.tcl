# =============================================================================
# platform.tcl : ASAP7 LEF and corner Liberty for OpenROAD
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

# Corners from CORNERS (SS, TT, FF), the slow one alone by default. With
# more than one, each is an STA corner of the same name.
set lib_corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS"}]
set corner_option {}
if {[llength $lib_corners] > 1} {
  define_corners {*}$lib_corners
}

foreach corner $lib_corners {
  if {[llength $lib_corners] > 1} {
    set corner_option [list -corner $corner]
  }
  foreach vt {RVT LVT SLVT} {
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
}

foreach macro [expr {[info exists ::env(MACROS)] ? $::env(MACROS) : ""}] {
  read_lef $platform_dir/lef/$macro.lef
  foreach corner $lib_corners {
    if {[llength $lib_corners] > 1} {
      set corner_option [list -corner $corner]
    }
    read_liberty {*}$corner_option $lib_dir/$macro.lib
  }
}

# A constraint that matches nothing stops the run
proc read_constraints {sdc_file} {
  tee -variable messages [list read_sdc $sdc_file]
  set misses [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $messages]
  if {[llength $misses] > 0} {
    error "[llength $misses] SDC warnings in $sdc_file"
  }
}
