# =============================================================================
# top_view_check.tcl : top Liberty view's port arcs against flat timing
# =============================================================================

source [file join [file dirname [info script]] flat_load.tcl]
source [file join [file dirname [info script]] .. flow common timing_view.tcl]

set view_file $::env(VIEW_LIB)
set view_load 4.0

# The view holds one value an arc, without derates, uncertainty or port
# budgets, and flat timing is taken the same way. Setup and hold margins at
# the inputs must agree within the tolerance at both corners. A clock-to-output
# value is the late one in the SS view and the early one in the FF view,
# which is the side that each corner's check reads, and it must agree with
# that side of flat timing. The other side is listed and not judged.
set tolerance 2.0
set binding [expr {$corner eq "FF" ? "min" : "max"}]

# -----------------------------------------------------------------------------
# View arcs
# -----------------------------------------------------------------------------

if {![file readable $view_file]} {
  stop "view read" "missing $view_file"
}

proc table_at {axis values load} {
  if {[llength $axis] != [llength $values] || [llength $axis] < 2} {
    return [lindex $values 0]
  }
  set last [expr {[llength $axis] - 2}]
  for {set index 0} {$index < $last && $load > [lindex $axis [expr {$index + 1}]]} {incr index} {}
  set x0 [lindex $axis $index]
  set x1 [lindex $axis [expr {$index + 1}]]
  set y0 [lindex $values $index]
  set y1 [lindex $values [expr {$index + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Arcs keyed {port related_pin role edge transition}: role setup, hold or
# clock_to_output, edge of the related pin, transition of the port
set view_arcs [dict create]
set view_directions [dict create]
set stream [open $view_file]
set pin ""
set arc {}
set table ""
set axis {}
set line_number 0
set tree_values 0
while {[gets $stream line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {[regexp {^pin\("([^"]+)"\) \{$} $line - pin]} {
    continue
  }
  if {[regexp {^direction : (\w+);$} $line - direction]} {
    dict set view_directions $pin $direction
  } elseif {$line eq "timing() \{"} {
    set arc [dict create related "" type ""]
  } elseif {[regexp {^related_pin : "([^"]+)";$} $line - related]} {
    dict set arc related $related
  } elseif {[regexp {^timing_type : (\w+);$} $line - type]} {
    dict set arc type $type
  } elseif {[regexp {^(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(\w+\) \{$} $line - table]} {
    set axis {}
  } elseif {[regexp {^index_1\("([^"]+)"\);$} $line - text]} {
    set axis [split [string map {" " ""} $text] ,]
  } elseif {[regexp {^values\("([^"]+)"\);$} $line - text]} {
    set values [split [string map {" " ""} $text] ,]
    set type [dict get $arc type]
    switch -regexp -matchvar parts -- "$type $table" {
      {^(setup|hold)_(rising|falling) (rise|fall)_constraint$} {
        lassign $parts - role edge transition
      }
      {^(rising|falling)_edge cell_(rise|fall)$} {
        lassign $parts - edge transition
        set role clock_to_output
      }
      {^\S+ (rise|fall)_transition$} {
        continue
      }
      {^(min|max)_clock_tree_path cell_(rise|fall)$} {
        incr tree_values
        continue
      }
      default {
        stop "view read" "arc of $pin of type '$type' ($table) in line $line_number, which the check does not compare"
      }
    }
    set edge [expr {$edge eq "rising" ? "rise" : "fall"}]
    dict set view_arcs [list $pin [dict get $arc related] $role $edge $transition] \
      [table_at $axis $values $view_load]
  }
}
close $stream
if {[dict size $view_arcs] == 0} {
  stop "view read" "no timing arcs in $view_file"
}
check 1 "view read" "[dict size $view_arcs] arc values in [file tail $view_file], outputs at $view_load fF"
say "  info  $tree_values clock tree path values of the clock pins are not compared"

# -----------------------------------------------------------------------------
# Flat arcs
# -----------------------------------------------------------------------------

# As the view is written: no derates, no port budgets, data inputs at the
# view's slews, and each input arriving at zero on the default clock
set clock_ports {core_clk lane_clk* cfg_clk scan_clk}
set_view_input_slews $clock_ports
set clocks [get_ports $clock_ports]
set data_inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $clocks $port] < 0 && ![sta::is_clock_src [sta::find_pin [get_full_name $port]]]} {
    lappend data_inputs $port
  }
}
set_input_delay 0 $data_inputs
sta::set_use_default_arrival_clock 1

# Source ports of each clock, the related pins of its arcs in the view
set clock_pins [dict create]
foreach clock [all_clocks] {
  dict set clock_pins [get_name $clock] [lmap pin [get_property $clock sources] {get_full_name $pin}]
}

proc ps_of {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Flat arcs keyed like the view's, each with its late and early value
set flat_arcs [dict create]
proc flat_arc {port clock role edge transition side value} {
  foreach pin [dict get $::clock_pins $clock] {
    set key [list $port $pin $role $edge $transition]
    set column [expr {$side eq "max" ? 0 : 1}]
    set values [expr {[dict exists $::flat_arcs $key] ? [dict get $::flat_arcs $key] : {{} {}}}]
    set old [lindex $values $column]
    if {$old eq "" || ($side eq "max" ? $value > $old : $value < $old)} {
      lset values $column $value
      dict set ::flat_arcs $key $values
    }
  }
}

# Setup and hold margins of each input, the worst over its endpoints, from
# the data delay, the capture clock's delay and the check's own margin
set start [clock seconds]
foreach port $data_inputs {
  set name [get_full_name $port]
  foreach transition {rise fall} {
    set ends [find_timing_paths -${transition}_from $port -path_delay min_max -group_path_count 100000 \
      -endpoint_path_count 1]
    foreach end $ends {
      set edge [$end target_clk_edge]
      if {$edge eq "NULL"} {
        continue
      }
      set clock [get_name [$edge clock]]
      set data [ps_of [$end data_arrival_time]]
      set latency [ps_of [$end target_clk_delay]]
      set margin [ps_of [$end margin]]
      if {[$end min_max] eq "max"} {
        set value [expr {$data - $latency + $margin}]
        set role setup
      } else {
        set value [expr {$latency - $data + $margin}]
        set role hold
      }
      # Both columns take the worst margin, as the view does
      set capture [expr {[$edge transition] in {rise ^} ? "rise" : "fall"}]
      flat_arc $name $clock $role $capture $transition max $value
      flat_arc $name $clock $role $capture $transition min $value
    }
  }
}
say [format "  info  input margins of %d inputs in %d s" [llength $data_inputs] [expr {[clock seconds] - $start}]]

# Clock to output: the late and early arrival at each output for each
# launching clock edge, less the edge's time
foreach port [all_outputs] {
  set name [get_full_name $port]
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  foreach transition {rise fall} {
    foreach side {max min} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } $tag - clock mark]} {
          continue
        }
        if {![dict exists $clock_pins $clock]} {
          continue
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set value [expr {[ps_of [$path arrival]] - [ps_of [[sta::find_clock $clock] time $edge]]}]
        flat_arc $name $clock clock_to_output $edge $transition $side $value
      }
      $paths finish
    }
  }
}
check [expr {[dict size $flat_arcs] > 0}] "flat arcs" "[dict size $flat_arcs] arcs from flat timing"

# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

# Each row: the arcs of one kind, the largest differences of the view from
# flat timing either way, and the arcs over the tolerance
set groups [dict create]
set misses {}
dict for {key values} $flat_arcs {
  lassign $key port pin role edge transition
  if {![dict exists $view_arcs $key]} {
    lappend misses "no view arc: $port from $pin, $role, $edge edge, $transition"
    continue
  }
  set view [dict get $view_arcs $key]
  lassign $values late early
  set sides [expr {$role eq "clock_to_output" ? [list max $late min $early] : [list max $late]}]
  foreach {side flat} $sides {
    set difference [expr {$view - $flat}]
    set group [expr {$role eq "clock_to_output" ? "clock to output" : "$role at inputs"}]
    set row [expr {$role eq "clock_to_output" ? "$group, $side" : $group}]
    if {![dict exists $groups $row]} {
      dict set groups $row [dict create count 0 over 0 low {} high {} judged 1]
    }
    dict with groups $row {
      incr count
      if {$low eq "" || $difference < [lindex $low 0]} {
        set low [list $difference $port $pin]
      }
      if {$high eq "" || $difference > [lindex $high 0]} {
        set high [list $difference $port $pin]
      }
    }
    set judged [expr {$role ne "clock_to_output" || $side eq $binding}]
    dict set groups $row judged $judged
    set side [expr {$role eq "clock_to_output" ? $side : ""}]
    if {$judged && abs($difference) > $tolerance} {
      dict with groups $row {
        incr over
      }
      lappend misses [string map {"  " " "} [format "%s %s from %s %s %s: view %.1f ps, flat %s %.1f ps" \
        $group $port $pin $edge $transition $view $side $flat]]
    }
  }
}
dict for {key value} $view_arcs {
  if {![dict exists $flat_arcs $key]} {
    lassign $key port pin role edge transition
    lappend misses "no flat path: $port from $pin, $role, $edge edge, $transition"
  }
}

say ""
say [format "View against flat timing at %s, %s fF, tolerance %.1f ps (view less flat, ps)" $corner $view_load $tolerance]
say [format "  %-24s %6s  %-44s %-44s %5s" "Arcs" "Count" "Lowest" "Highest" "Over"]
foreach row [lsort [dict keys $groups]] {
  dict with groups $row {
    say [format "  %-24s %6d  %8.2f %-35s %8.2f %-35s %5s" $row $count \
      [lindex $low 0] "[lindex $low 1] ([lindex $low 2])" [lindex $high 0] "[lindex $high 1] ([lindex $high 2])" \
      [expr {$judged ? $over : "info"}]]
  }
}
say ""
# The first 20 go to the screen as well, every one to the report
foreach line [lrange $misses 0 19] {
  say "    $line"
}
foreach line [lrange $misses 20 end] {
  puts $report_file "    $line"
}
check [expr {[llength $misses] == 0}] "view arcs $corner" \
  "[dict size $view_arcs] view arcs, [dict size $flat_arcs] flat arcs, [llength $misses] over $tolerance ps or unmatched"

close $report_file
exit [expr {$failures > 0}]
