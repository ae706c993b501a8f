# =============================================================================
# generic.tcl : generic gate netlist of the top, before mapping
# =============================================================================

# The same front end and generic synthesis as flow/common/synth.tcl, stopped
# before technology mapping, whose structure follows the whole design. The
# patch compares these netlists to find the registers whose logic changed.

yosys -import

set design $::env(DESIGN)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach lib [list asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib_dir/$lib
  }
}
foreach macro $::env(MACROS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib_dir/$macro.lib
}
set slang_args [list --top $design --keep-hierarchy --ignore-assertions -D SYNTHESIS \
  --threads $::env(THREADS) -y $::env(RTL_DIRS)]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design
foreach module $::env(BLACKBOXES) {
  set dumped [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dumped] {
    setparam -unset $name t:$module
  }
}
setattr -mod -set keep_hierarchy 1 kkr_clk_* kkr_sync2* kkr_rst_sync*

synth -top $design -flatten -noabc
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

write_verilog -noattr -noexpr -nohex -nodec $::env(GENERIC_NETLIST)
