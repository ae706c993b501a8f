# =============================================================================
# clock_report.tcl : trunk spread, insertion, skew and gating slack
# =============================================================================

# Latest rising arrival of a clock at a pin at one corner, in ps
proc clock_arrival {pin corner {clock core_clk}} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \^max (\S+) \^ \(clock prop\)} [$path tag] -> path_corner path_clock] \
        && $path_corner eq $corner && $path_clock eq $clock} {
      set time [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  return $latest
}

# Internal core_clk insertion of a partition view for a rising edge, the
# cell_rise of its min_ and max_clock_tree_path arcs in ps; empty for a view
# without them
proc view_insertion {lib_file} {
  set text [read [set handle [open $lib_file]]]
  close $handle
  set unit 1.0
  if {[regexp {time_unit\s*:\s*"1(\w+)"} $text -> name]} {
    set unit [dict get {ps 1.0 ns 1000.0} $name]
  }
  if {![regexp -indices {pin\s*\(\s*"?core_clk"?\s*\)} $text start]} {
    return ""
  }
  set pin_end [string first "pin" $text [expr {[lindex $start 1] + 1}]]
  set pin_text [string range $text [lindex $start 0] $pin_end]
  set insertion [dict create]
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {SIDE_clock_tree_path;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE]+)"}]
    if {[regexp $pattern $pin_text -> value]} {
      dict set insertion $side [expr {$value * $unit}]
    }
  }
  if {[dict size $insertion] != 2} {
    return ""
  }
  return $insertion
}

# Arrival at each trunk endpoint and their spread, at both corners
proc report_trunk {pin_names file} {
  report_worst_slack -max
  set out [open $file a]
  foreach corner {SS FF} {
    set times {}
    puts $out [format "Trunk arrivals at %s (ps)" $corner]
    foreach name $pin_names {
      set time [clock_arrival [get_pins $name] $corner]
      lappend times $time
      puts $out [format "  %-36s %8.1f" $name $time]
    }
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    puts $out [format "  %-36s %8.1f   (target 25.0)" "spread" $spread]
    puts $out ""
    puts [format "trunk spread %s %.1f ps" $corner $spread]
  }
  close $out
}

# Insertion at every core_clk flop of the top, and at the partitions' flops
# as the arrival at their core_clk pin plus their internal insertion
proc report_insertion {lane_pins lane_insertion file} {
  report_worst_slack -max
  set out [open $file a]
  set flop_pins {}
  foreach pin [all_registers -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend flop_pins $pin
    }
  }
  foreach corner {SS FF} {
    set times {}
    foreach pin $flop_pins {
      set time [clock_arrival $pin $corner]
      if {$time ne ""} {
        lappend times $time
      }
    }
    set top_min [tcl::mathfunc::min {*}$times]
    set top_max [tcl::mathfunc::max {*}$times]
    set top_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $out [format "core_clk insertion at %s (ps)" $corner]
    puts $out [format "  top flops %5d          min %6.1f  mean %6.1f  max %6.1f" [llength $times] $top_min $top_mean $top_max]
    set all_min $top_min
    set all_max $top_max
    foreach name $lane_pins {
      set pin_time [clock_arrival [get_pins $name] $corner]
      set early [expr {$pin_time + [dict get $lane_insertion $corner min]}]
      set late  [expr {$pin_time + [dict get $lane_insertion $corner max]}]
      puts $out [format "  %-22s pin %6.1f  flops %6.1f to %6.1f" $name $pin_time $early $late]
      set all_min [expr {min($all_min, $early)}]
      set all_max [expr {max($all_max, $late)}]
    }
    puts $out [format "  partition internal insertion %6.1f to %6.1f" \
      [dict get $lane_insertion $corner min] [dict get $lane_insertion $corner max]]
    puts $out [format "  largest insertion    %6.1f   (target 595.0 at SS)" $all_max]
    puts $out [format "  block skew           %6.1f   (target 100.0)" [expr {$all_max - $all_min}]]
    puts $out ""
    puts [format "insertion %s: top %.1f to %.1f, largest %.1f, block skew %.1f ps" \
      $corner $top_min $top_max $all_max [expr {$all_max - $all_min}]]
  }
  close $out
}

# Setup and hold slack of each gate's enable
proc report_gating {pin_names file} {
  set out [open $file a]
  puts $out "Gating checks at ENA (ps)"
  puts $out [format "  %-36s %8s %8s" "" setup hold]
  foreach name $pin_names {
    set pin [get_pins $name]
    set setup [expr {[get_property $pin slack_max] * 1.0}]
    set hold  [expr {[get_property $pin slack_min] * 1.0}]
    puts $out [format "  %-36s %8.1f %8.1f" $name $setup $hold]
    puts [format "gating %s: setup %.1f hold %.1f ps" $name $setup $hold]
  }
  puts $out ""
  close $out
}

# Internal insertion of the partitions at both corners. The budget view has
# none, and LANE_INSERTION_PS (250 ps) stands in for it until the view is
# written from the treed partition.
proc lane_insertion {} {
  global lane_fast_view
  set insertion [dict create]
  foreach corner {SS FF} view [list $::env(LANE_VIEWS)/kkr_lane_ss.lib $lane_fast_view] {
    set value [view_insertion $view]
    if {$value eq ""} {
      set assumed [expr {[info exists ::env(LANE_INSERTION_PS)] ? $::env(LANE_INSERTION_PS) : 250.0}]
      set value [dict create min $assumed max $assumed]
      utl::warn FLW 31 "$view gives no clock insertion, $assumed ps assumed at $corner"
    }
    dict set insertion $corner $value
  }
  return $insertion
}

# Every figure above, for the trunk and gates found from the partitions
proc report_clocks {file} {
  set block [ord::get_db_block]
  set lane_pins {}
  set gate_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "kkr_lane"} {
      set iterm [$inst findITerm core_clk]
      lappend lane_pins [$inst getName]/core_clk
      lappend gate_pins [[[$iterm getNet] getFirstOutput] getInst]
    }
  }
  set lane_pins [lsort -dictionary $lane_pins]
  set trunk_endpoints [lsort -dictionary [lmap inst $gate_pins {string cat [$inst getName] /CLK}]]
  foreach iterm [[$block findNet trunk_spine_clk] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend spine_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  set trunk_endpoints [concat $trunk_endpoints [lsort $spine_pins]]
  set gates [lsearch -all -inline $trunk_endpoints */CLK]

  file delete $file
  report_trunk $trunk_endpoints $file
  report_insertion $lane_pins [lane_insertion] $file
  report_gating [lmap pin $gates {string map {/CLK /ENA} $pin}] $file
}
