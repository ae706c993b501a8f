# =============================================================================
# trunk_correct.tcl : trunk trim buffers set again on extracted wires
# =============================================================================

# The tune stage trims the trunk on the routes of its own global route,
# which the global route stage replaces with routes of its own. In run R13
# the tune stage read the gates of partitions 4 to 7 31 ps ahead of those
# of partitions 0 to 3 and put a trim buffer ahead of each of the four.
# Once detailed routing was extracted, the trunk itself was balanced to
# 3 ps (the pair buffers' outputs at 180.1 to 182.8 ps at SS), and the four
# trim buffers alone made the spread of 29.4 ps that sign-off's clock
# report then read. Here the trims are judged again on the extracted
# wires of the routed database: a gate that comes more than 15 ps after
# the earliest trunk endpoint loses the trim buffer ahead of it, and a gate
# that comes more than 15 ps before the latest one gets one, a round at a
# time. The procedures need clock_arrival from clock_report.tcl.

# Drivers of the partitions' core_clk pins, by name
proc trunk_lane_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "kkr_lane"} {
      set net [[$inst findITerm core_clk] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend gates [[$iterm getInst] getName]
        }
      }
    }
  }
  return [lsort -dictionary $gates]
}

# The trunk's endpoints as clock_report.tcl finds them: the partition
# gates' clock pins and the inputs on the spine pair buffer's net
proc trunk_endpoint_pins {} {
  set block [ord::get_db_block]
  set pins [lmap gate [trunk_lane_gates] {string cat $gate /CLK}]
  foreach iterm [[$block findNet trunk_spine_clk] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}

# The trim buffer that drives a gate's clock pin, or NULL
proc trunk_trim_of {gate_name} {
  set gate [[ord::get_db_block] findInst $gate_name]
  foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match trunk_trim_* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The gate takes the trim buffer's input net back; returns that net's name
proc trunk_remove_trim {trim_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $trim_name]
  if {$inst eq "NULL"} {
    utl::error FLW 41 "no trim buffer $trim_name"
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set kept [$input isDoNotTouch]
  $input setDoNotTouch 0
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  $input setDoNotTouch $kept
  return [$input getName]
}

# A trim buffer ahead of a gate's clock pin, at the gate's place for the
# legalizer; returns the input net's and the new net's names
proc trunk_add_trim {gate_name trim_name} {
  set block [ord::get_db_block]
  set gate [$block findInst $gate_name]
  set pin [$gate findITerm CLK]
  set input [$pin getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $trim_name]
  set net [odb::dbNet_create $block ${trim_name}_clk]
  $net setSigType CLOCK
  set kept [$input isDoNotTouch]
  $input setDoNotTouch 0
  [$inst findITerm A] connect $input
  $pin disconnect
  $input setDoNotTouch $kept
  $pin connect $net
  [$inst findITerm Y] connect $net
  $inst setLocation {*}[$gate getLocation]
  $inst setPlacementStatus PLACED
  return [list [$input getName] [$net getName]]
}

# Rounds of removals and additions at SS. Returns the edits as a list of
# {remove TRIM} and {add GATE TRIM}, in their order, for trunk_apply.
proc trunk_correct {{limit 15.0} {rounds 8}} {
  set edits {}
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    report_worst_slack -max > /dev/null
    set arrivals [dict create]
    foreach pin [trunk_endpoint_pins] {
      dict set arrivals $pin [clock_arrival [get_pins $pin] SS]
    }
    set times [dict values $arrivals]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    puts [format "trunk round %d: endpoints %.1f to %.1f ps at SS, spread %.1f ps" \
      $round $earliest $latest [expr {$latest - $earliest}]]
    # Removals first, and additions only in a round without any, so that
    # the two never undo each other
    set round_edits {}
    foreach gate [trunk_lane_gates] {
      set trim [trunk_trim_of $gate]
      if {[dict get $arrivals $gate/CLK] - $earliest > $limit && $trim ne "NULL"} {
        lappend round_edits [list remove [$trim getName]]
      }
    }
    if {[llength $round_edits] == 0} {
      foreach gate [trunk_lane_gates] {
        if {$latest - [dict get $arrivals $gate/CLK] > $limit} {
          lappend round_edits [list add $gate trunk_trim_route_[incr added]]
        }
      }
    }
    if {[llength $round_edits] == 0} {
      break
    }
    foreach edit $round_edits {
      puts "trunk round $round: $edit"
      trunk_apply_one $edit
      lappend edits $edit
    }
  }
  report_worst_slack -max > /dev/null
  foreach pin [trunk_endpoint_pins] {
    puts [format "trunk: %-36s %7.1f ps at SS" $pin [clock_arrival [get_pins $pin] SS]]
  }
  return $edits
}

# One edit; returns the names of the nets whose pins it changed
proc trunk_apply_one {edit} {
  switch [lindex $edit 0] {
    remove { return [list [trunk_remove_trim [lindex $edit 1]]] }
    add    { return [trunk_add_trim [lindex $edit 1] [lindex $edit 2]] }
    default { utl::error FLW 42 "unknown trunk edit: $edit" }
  }
}
