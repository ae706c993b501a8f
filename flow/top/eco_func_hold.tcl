# =============================================================================
# eco_func_hold.tcl : functional hold candidates for the ECO stage
# =============================================================================

# The ECO stage (eco.tcl) times shift mode. This session times functional
# mode on the same database and wires and lists the register inputs whose
# hold needs a buffer there, for eco.tcl to buffer with its own.
#
# Paths that start inside a partition need 35 ps at the top, not 5: on
# the ten worst raw_data outputs of run R10 the partition's fast view read
# hold 19.7 to 20.9 ps better than flat timing, which missed by 3.2 ps.
# The cause is not yet found. It is not the timing derates of the SDC that
# the views are written from: a view written without them has the same
# arcs to the last digit. These paths are not timed in shift mode, where
# the scan enable selects SI.
# A pin is listed only if its setup slack at SS leaves room for a buffer.

set ::env(CORNERS) "SS TT FF"
source $::env(FLOW_DIR)/common/platform.tcl
suppress_message STA 1111
read_lef $::env(LANE_VIEWS)/kkr_lane.lef
foreach corner {SS TT FF} {
  read_liberty -corner $corner $::env(LANE_VIEWS)/kkr_lane_[string tolower $corner].lib
}
read_db $::env(TOP_BUILD)/5_3_repair.odb
foreach corner {SS TT FF} {
  read_spef -corner $corner $::env(TOP_BUILD)/5_2_route.spef
}
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# The trunk's trim buffers are judged again on the extracted wires first,
# since they move the clocks of whole partitions; eco.tcl makes the same
# edits from the list written here
source $::env(FLOW_DIR)/top/clock_report.tcl
source $::env(FLOW_DIR)/top/trunk_correct.tcl
set trunk_edits [trunk_correct]
set out [open $::env(TOP_BUILD)/5_4_eco_trunk.txt w]
foreach edit $trunk_edits {
  puts $out $edit
}
close $out
puts "eco trunk: [llength $trunk_edits] trim edits"

# The top's own paths pass functional hold (run R10: +3.6 ps at FF) and get
# a small margin only; shift mode, with its own margin, is eco.tcl's.
# Run R13's ECO left four of the top's own err_input registers 0.3 to 1.5 ps
# short at FF after the routing around its buffers, against a 5 ps margin,
# so the top's paths get 10 ps.
set hold_margin 10
set partition_hold_margin 35
set setup_room 80
set ends [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
  -slack_max $partition_hold_margin]
# Path ends are freed by the next search, so the hold ends are read out
# first and setup is looked up after
set candidates {}
foreach end $ends {
  set pin [get_property $end endpoint]
  if {[get_property $pin is_port]} {
    continue
  }
  set start [get_property $end startpoint]
  set margin $hold_margin
  if {![get_property $start is_port] && \
      [get_property [get_cells -of_objects $start] ref_name] eq "kkr_lane"} {
    set margin $partition_hold_margin
  }
  set slack [get_property $end slack]
  if {$slack < $margin} {
    lappend candidates [list [get_full_name $pin] $slack $margin]
  }
}
set listed {}
set skipped 0
foreach candidate $candidates {
  lassign $candidate name slack margin
  set setup [get_property [lindex [find_timing_paths -path_delay max -to [get_pins $name]] 0] slack]
  if {$setup eq "" || $setup < $setup_room} {
    puts "eco func hold: $name hold [format %.1f $slack] ps, setup $setup ps: no room, not listed"
    incr skipped
    continue
  }
  lappend listed $name
  puts "eco func hold: $name hold [format %.1f $slack] ps against $margin, setup [format %.1f $setup] ps"
}
set listed [lsort -unique $listed]
set out [open $::env(TOP_BUILD)/5_4_eco_func_hold.txt w]
foreach name $listed {
  puts $out $name
}
close $out
puts "eco func hold: [llength $listed] register inputs listed, $skipped without setup room"
