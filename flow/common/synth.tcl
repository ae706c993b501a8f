# =============================================================================
# synth.tcl : Yosys synthesis of either level to ASAP7 cells
# =============================================================================

yosys -import

set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $build_dir

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# LVT comes first, so flops are mapped to LVT and gates may use all three
set vt_flavors {LVT RVT SLVT}
set liberty_files {}
foreach vt $vt_flavors {
  lappend liberty_files \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set flop_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

set macro_liberty {}
foreach macro [expr {[info exists ::env(MACROS)] ? $::env(MACROS) : ""}] {
  lappend macro_liberty $lib_dir/$macro.lib
}

foreach lib [concat $liberty_files $macro_liberty] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# DFFHQx4 and DFFLQx4 have no scan twin, and the tiny xp cells are barred
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# -----------------------------------------------------------------------------
# RTL
# -----------------------------------------------------------------------------

# A sizing study replaces the package by a copy with another HILBERT_TAPS
set rtl_files {}
foreach file $::env(RTL_FILES) {
  if {[info exists ::env(HILBERT_TAPS)] && [file tail $file] eq "kkr_pkg.sv"} {
    set source [open $file]
    set text [read $source]
    close $source
    regsub {HILBERT_TAPS\s*=\s*\d+} $text "HILBERT_TAPS = $::env(HILBERT_TAPS)" text
    set file $build_dir/kkr_pkg.sv
    set copy [open $file w]
    puts -nonewline $copy $text
    close $copy
  }
  lappend rtl_files $file
}

set slang_args [list --top $design --keep-hierarchy --ignore-assertions -D SYNTHESIS \
  --threads $::env(THREADS)]
foreach dir $::env(RTL_DIRS) {
  lappend slang_args -y $dir
}
foreach module [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# The frontend copies a black box's local parameters onto its instances, and
# the netlist would then override parameters that the partition doesn't have
foreach module [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}] {
  set dumped [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dumped] {
    setparam -unset $name t:$module
  }
}

# Clock wrappers and synchronizers stay whole, so the SDC and scan can find them
setattr -mod -set keep_hierarchy 1 kkr_clk_* kkr_sync2* kkr_rst_sync*

# -----------------------------------------------------------------------------
# Generic synthesis
# -----------------------------------------------------------------------------

synth -top $design -flatten -noabc
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# -----------------------------------------------------------------------------
# Mapping
# -----------------------------------------------------------------------------

dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt

set abc_liberty {}
foreach lib $liberty_files {
  lappend abc_liberty -liberty $lib
}
set constraints $build_dir/abc.constr
set constraint_file [open $constraints w]
puts $constraint_file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraint_file "set_load 3.9"
close $constraint_file

# Delay-driven mapping at the core period, without the stock adder cells
abc {*}$abc_liberty {*}$dont_use_args -constr $constraints -D $::env(CLOCK_PERIOD_PS)

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# -----------------------------------------------------------------------------
# Reports and netlist
# -----------------------------------------------------------------------------

set stat_args {}
foreach lib [concat $liberty_files $macro_liberty] {
  lappend stat_args -liberty $lib
}
tee -o $build_dir/synth_check.rpt check -mapped
tee -o $build_dir/synth_stat.rpt stat {*}$stat_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
