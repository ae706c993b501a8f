# =============================================================================
# flat_load.tcl : both levels linked flat, one corner and mode
# =============================================================================

# -----------------------------------------------------------------------------
# Report lines
# -----------------------------------------------------------------------------

set report_file [open $::env(REPORT_FILE) w]
fconfigure $report_file -buffering line
set failures 0

proc say {text} {
  puts $text
  puts $::report_file $text
}

proc check {ok item detail} {
  if {$ok} {
    say [format "  pass  %-34s %s" $item $detail]
  } else {
    say [format "  FAIL  %-34s %s" $item $detail]
    incr ::failures
  }
}

# An input that cannot be read ends the run at once, and the excerpt for the
# run record says so
proc stop {item detail} {
  check 0 $item $detail
  close $::report_file
  if {[info exists ::env(EXCERPT_FILE)]} {
    set excerpt [open $::env(EXCERPT_FILE) w]
    puts $excerpt "flat run, corner $::env(FLAT_CORNER), constraints $::env(FLAT_SDC)"
    puts $excerpt [format "  FAIL  %s: %s" $item $detail]
    close $excerpt
  }
  exit 1
}

# Messages of a command, kept for the report. with_output_to_variable would
# run the command inside its own procedure, where this script's variables are
# unknown and an error is lost, so the command is run here and an error stops
# the run with its message.
proc capture {variable item body} {
  upvar 1 $variable text
  sta::redirect_string_begin
  set code [catch {uplevel 1 $body} message]
  set text [sta::redirect_string_end]
  if {$code == 1} {
    stop $item $message
  }
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set corner       $::env(FLAT_CORNER)
set sdc_file     $::env(FLAT_SDC)
set top_netlist  $::env(FLAT_TOP_NETLIST)
set lane_netlist $::env(FLAT_LANE_NETLIST)
set top_spef     $::env(FLAT_TOP_SPEF)
set lane_spef    $::env(FLAT_LANE_SPEF)
set sram_lib     $::env(FLAT_SRAM_LIB)
set lib_dir      $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set placed       [expr {[info exists ::env(FLAT_PLACED)] && $::env(FLAT_PLACED)}]

say "corner $corner, constraints $sdc_file"
say "netlists $top_netlist, $lane_netlist"
say "parasitics $top_spef, $lane_spef (each partition)"
if {$placed} {
  say "DEVELOPMENT INPUTS: views of unfinished databases ($::env(FLAT_STAGE)), parasitics estimated from placement where not extracted"
}
say ""

foreach path [list $sdc_file $top_netlist $lane_netlist $top_spef $lane_spef $sram_lib] {
  if {![file readable $path]} {
    stop "input files" "missing $path"
  }
}
if {$corner ni {SS FF}} {
  stop "input files" "corner $corner is neither SS nor FF"
}

# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

suppress_msg 1212

# The ICG falling arc carries the condition ENA or SE, so a gate held open by
# case analysis passes no rising edge in OpenSTA and its registers go untimed
# in shift mode. The condition is dropped in a run-time copy of the SEQ files.
set liberty_copy_dir $::env(CHECKS_BUILD)/liberty
file mkdir $liberty_copy_dir

foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz

  set seq_name asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  set stream [open $lib_dir/$seq_name]
  set text [read $stream]
  close $stream
  regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
  set stream [open $liberty_copy_dir/$seq_name w]
  puts -nonewline $stream $text
  close $stream
  read_liberty $liberty_copy_dir/$seq_name
}

# Typical view only, derated by the constraints
read_liberty $sram_lib

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

read_verilog $top_netlist
read_verilog $lane_netlist
capture link_messages "link" {
  set linked [link_design -no_black_boxes detmold_kkr]
}
set link_warnings [regexp -all -inline -line {^Warning.*$} $link_messages]
if {!$linked || [llength $link_warnings] > 0} {
  stop "link" "detmold_kkr not linked: [join [lrange $link_warnings 0 4] { / }]"
}

set partitions [get_cells -quiet -filter "ref_name == kkr_lane" *]
set partition_names [lsort -dictionary [lmap inst $partitions {get_full_name $inst}]]
if {[llength $partitions] != 8} {
  stop "link" "[llength $partitions] kkr_lane instances, eight expected"
}

set unlinked {}
foreach inst [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  if {[get_lib_cells -quiet -of_objects $inst] eq ""} {
    lappend unlinked [get_full_name $inst]
  }
}
if {[llength $unlinked] > 0} {
  stop "link" "[llength $unlinked] leaf instances without Liberty: [lrange $unlinked 0 9]"
}
check 1 "link" "partition netlist under [join $partition_names {, }]"

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The top is read first, so each partition's port nets join the top nets at
# the partition pins. In the other order the timer left out the top part of
# every net that crosses a partition edge.
capture spef_messages "parasitics read" {
  read_spef $top_spef
  foreach name $partition_names {
    read_spef -path $name $lane_spef
  }
}
set spef_warnings [regexp -all -inline -line {^Warning.*$} $spef_messages]
if {[llength $spef_warnings] > 0} {
  stop "parasitics read" "[llength $spef_warnings] warnings: [join [lrange $spef_warnings 0 4] { / }]"
}

capture annotation "parasitics annotated" {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  stop "parasitics annotated" "no annotation summary from the timer"
}

# A driver whose net has no load (a tree's dummy load, an unused input port)
# has nothing to annotate
proc has_load {name} {
  set driver [sta::find_pin $name]
  if {$driver eq "NULL"} {
    return 1
  }
  set loaded 0
  set pins [$driver connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {$pin ne $driver && [$pin is_load]} {
      set loaded 1
    }
  }
  $pins finish
  return $loaded
}

set unannotated {}
foreach line [regexp -all -inline -line {^ +\S+ *$} $annotation] {
  set name [string trim $line]
  if {[has_load $name]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] > 0} {
  foreach name $unannotated {
    puts $report_file "    $name"
  }
  stop "parasitics annotated" \
    "[llength $unannotated] loaded nets without parasitics, first [string map {\\ {}} [join [lrange $unannotated 0 9] {, }]]"
}
check 1 "parasitics annotated" "every driver of the flat netlist"

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The final netlists hold the built trees, so the clocks are propagated and
# the port budgets count from the mean arrival at the registers. A database
# placed before the tree is timed with ideal clocks, while the clock report
# propagates them all the same.
if {![info exists propagate_clocks]} {
  set propagate_clocks [expr {![info exists ::env(FLAT_PROPAGATE)] || $::env(FLAT_PROPAGATE)}]
}
set ::clock_tree_built $propagate_clocks
source [file join [file dirname [info script]] budget_reference.tcl]
set sdc_read [budget_reference_sdc $sdc_file $::env(CHECKS_BUILD)/sdc_$::env(FLAT_CORNER)_flat]
capture sdc_messages "constraints read" {
  read_sdc $sdc_read
}
set sdc_warnings [regexp -all -inline -line {^Warning.*$} $sdc_messages]
if {[llength $sdc_warnings] > 0} {
  stop "constraints read" "[llength $sdc_warnings] SDC warnings: [join [lrange $sdc_warnings 0 4] { / }]"
}
if {$propagate_clocks} {
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
}
check 1 "constraints read" \
  "no warnings, [llength [all_clocks]] clocks, [expr {$propagate_clocks ? "propagated" : "ideal"}]"
