# =============================================================================
# boundary_paths.tcl : partition boundary paths, views against flat
# =============================================================================

# BOUNDARY_STEP top times the top with the partition views and lists the
# slack through every partition pin, flat does the same on both netlists and
# traces the worst pins, and compare traces them again at the top and writes
# the table. The three steps run in that order, one sta session each.
set step  $::env(BOUNDARY_STEP)
set stem  $::env(BOUNDARY_STEM)
set clock_ports {core_clk lane_clk scan_clk}
set listed 10

# -----------------------------------------------------------------------------
# Top with the partition views
# -----------------------------------------------------------------------------

proc load_top_view {} {
  global corner sdc_file top_netlist top_spef sram_lib lane_lib lib_dir report_file failures
  set corner      $::env(FLAT_CORNER)
  set sdc_file    $::env(FLAT_SDC)
  set top_netlist $::env(FLAT_TOP_NETLIST)
  set top_spef    $::env(FLAT_TOP_SPEF)
  set sram_lib    $::env(FLAT_SRAM_LIB)
  set lane_lib    $::env(BOUNDARY_LANE_LIB)
  set lib_dir     $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

  set report_file [open $::env(REPORT_FILE) w]
  fconfigure $report_file -buffering line
  set failures 0

  say "corner $corner, constraints $sdc_file"
  say "netlist $top_netlist, partition view $lane_lib"
  say "parasitics $top_spef"
  say ""

  foreach path [list $sdc_file $top_netlist $top_spef $lane_lib $sram_lib] {
    if {![file readable $path]} {
      stop "input files" "missing $path"
    }
  }

  # Same run-time SEQ copies as the flat run, so both time the gates alike
  suppress_msg 1212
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
  read_liberty $sram_lib
  capture lane_messages "partition view" {
    read_liberty $lane_lib
  }
  if {[get_lib_cells -quiet */kkr_lane] eq ""} {
    stop "partition view" "no kkr_lane cell in $lane_lib"
  }

  read_verilog $top_netlist
  capture link_messages "link" {
    set linked [link_design -no_black_boxes detmold_kkr]
  }
  set link_warnings [regexp -all -inline -line {^Warning.*$} $link_messages]
  if {!$linked || [llength $link_warnings] > 0} {
    stop "link" "detmold_kkr not linked: [join [lrange $link_warnings 0 4] { / }]"
  }
  set partitions [get_cells -quiet -filter "ref_name == kkr_lane" *]
  set viewed [lmap inst $partitions {expr {[get_lib_cells -quiet -of_objects $inst] ne "" ? 1 : 0}}]
  if {[llength $partitions] != 8 || 0 in $viewed} {
    stop "link" "[llength $partitions] kkr_lane instances on the view, eight expected"
  }
  check 1 "link" "eight kkr_lane instances on [file tail $lane_lib]"

  capture spef_messages "parasitics read" {
    read_spef $top_spef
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
  set unannotated {}
  foreach line [regexp -all -inline -line {^ +\S+ *$} $annotation] {
    set name [string trim $line]
    if {[has_load $name]} {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated] > 0} {
    stop "parasitics annotated" "[llength $unannotated] loaded nets without parasitics, first [lrange $unannotated 0 9]"
  }
  check 1 "parasitics annotated" "every driver of the top netlist"

  set ::clock_tree_built 1
  source [file join [file dirname [info script]] budget_reference.tcl]
  set sdc_read [budget_reference_sdc $sdc_file $::env(CHECKS_BUILD)/sdc_${corner}_top]
  capture sdc_messages "constraints read" {
    read_sdc $sdc_read
  }
  set sdc_warnings [regexp -all -inline -line {^Warning.*$} $sdc_messages]
  if {[llength $sdc_warnings] > 0} {
    stop "constraints read" "[llength $sdc_warnings] SDC warnings: [join [lrange $sdc_warnings 0 4] { / }]"
  }
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  check 1 "constraints read" "no warnings, [llength [all_clocks]] clocks, propagated"
}

# -----------------------------------------------------------------------------
# Report lines
# -----------------------------------------------------------------------------

# The flat step takes these from flat_load.tcl
if {$step ne "flat"} {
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

  proc stop {item detail} {
    check 0 $item $detail
    close $::report_file
    exit 1
  }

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
}

# -----------------------------------------------------------------------------
# Slack through partition pins
# -----------------------------------------------------------------------------

# Data pins of every partition, clock pins left out
proc boundary_pins {} {
  set found {}
  foreach inst [get_cells -filter "ref_name == kkr_lane" *] {
    foreach pin [get_pins -of_objects $inst] {
      set name [get_full_name $pin]
      set port [regsub {\[\d+\]$} [file tail $name] {}]
      set direction [get_property $pin direction]
      if {$port ni $::clock_ports && $direction in {input output}} {
        lappend found [list $name [get_full_name $inst] $direction]
      }
    }
  }
  return $found
}

# Worst slack in ps, or an empty string where nothing is timed
proc slack_value {pin side} {
  set slack [get_property $pin slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e9} {
    return ""
  }
  return $slack
}

# At the top a view pin is a timing node of its own. Flat, a partition pin is
# only a point on a net, so its slack is the worst of the leaf loads behind
# it: inside the partition for an input, outside it for an output.
proc pin_slack {name partition direction side} {
  if {$::step ne "flat"} {
    return [slack_value [get_pins $name] $side]
  }
  set worst ""
  set pins [[sta::find_pin $name] connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_load] || [$pin is_hierarchical]} {
      continue
    }
    set inside [string match "$partition/*" [get_full_name $pin]]
    if {$inside != ($direction eq "input")} {
      continue
    }
    set slack [slack_value $pin $side]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  $pins finish
  return $worst
}

proc pin_slacks {side} {
  set slacks {}
  foreach entry [boundary_pins] {
    lassign $entry name partition direction
    set slack [pin_slack $name $partition $direction $side]
    if {$slack ne ""} {
      dict set slacks $name [list $direction $slack]
    }
  }
  return $slacks
}

proc worst_pins {slacks count} {
  set ranked [lsort -real -index 1 [lmap {name value} $slacks {list $name [lindex $value 1]}]]
  return [lmap entry [lrange $ranked 0 [expr {$count - 1}]] {lindex $entry 0}]
}

# Start and end of the worst path through a pin, with its slack
proc trace {name side} {
  set ends [find_timing_paths -through [get_pins $name] -path_delay $side \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  set start [get_full_name [[[$end path] start_path] pin]]
  return [list $start [get_full_name [$end pin]] [ps [$end slack]]]
}

# -----------------------------------------------------------------------------
# Load
# -----------------------------------------------------------------------------

if {$step eq "flat"} {
  source [file join [file dirname [info script]] flat_load.tcl]
} elseif {$step in {top compare}} {
  load_top_view
} else {
  puts "BOUNDARY_STEP $step is none of top, flat, compare"
  exit 1
}

proc slack_text {value} {
  return [expr {$value eq "" ? "untimed" : [format %.1f $value]}]
}

# Setup and hold at every corner, since a partition output's hold at SS is
# checked nowhere else across the boundary
foreach side {max min} {
  set check_name [expr {$side eq "max" ? "setup" : "hold"}]

  say ""
  say "$check_name, mode $::env(FLAT_MODE), corner $corner, step $step"

  # ---------------------------------------------------------------------------
  # Step top: slack of every partition pin
  # ---------------------------------------------------------------------------

  if {$step eq "top"} {
    set slacks [pin_slacks $side]
    if {[dict size $slacks] == 0} {
      stop "boundary pins timed" "no partition pin is on a timed path"
    }
    set stream [open $stem.top.$side.tsv w]
    dict for {name value} $slacks {
      puts $stream [join [list $name {*}$value] \t]
    }
    close $stream
    check 1 "boundary pins timed" "[dict size $slacks] partition pins, worst [format %.1f [lindex [dict get $slacks [lindex [worst_pins $slacks 1] 0]] 1]] ps"
  }

  # ---------------------------------------------------------------------------
  # Step flat: slack of the same pins, worst ones traced
  # ---------------------------------------------------------------------------

  if {$step eq "flat"} {
    if {![file readable $stem.top.$side.tsv]} {
      stop "top slacks" "missing $stem.top.$side.tsv"
    }
    set top_slacks {}
    set stream [open $stem.top.$side.tsv]
    foreach line [split [string trim [read $stream]] \n] {
      lassign [split $line \t] name direction slack
      dict set top_slacks $name [list $direction $slack]
    }
    close $stream

    set flat_slacks [pin_slacks $side]
    if {[dict size $flat_slacks] == 0} {
      stop "boundary pins timed" "no partition pin is on a timed path"
    }
    check 1 "boundary pins timed" "[dict size $flat_slacks] partition pins flat, [dict size $top_slacks] at the top"

    set top_worst  [worst_pins $top_slacks $listed]
    set flat_worst [worst_pins $flat_slacks $listed]
    set stream [open $stem.flat.$side.tsv w]
    foreach name [lsort -unique [concat $top_worst $flat_worst]] {
      set path [trace $name $side]
      if {$path eq ""} {
        check 0 "flat path" "none through $name"
        continue
      }
      set top_slack  [expr {[dict exists $top_slacks $name] ? [lindex [dict get $top_slacks $name] 1] : ""}]
      set flat_slack [expr {[dict exists $flat_slacks $name] ? [lindex [dict get $flat_slacks $name] 1] : ""}]
      set lists [concat [expr {$name in $top_worst ? "top" : ""}] [expr {$name in $flat_worst ? "flat" : ""}]]
      set direction [lindex [dict get [expr {[dict exists $flat_slacks $name] ? $flat_slacks : $top_slacks}] $name] 0]
      puts $stream [join [list $name $direction $top_slack $flat_slack {*}[lrange $path 0 1] [join $lists ,]] \t]
    }
    close $stream
    check [expr {$failures == 0}] "flat paths traced" "[llength [lsort -unique [concat $top_worst $flat_worst]]] partition pins"
  }

  # ---------------------------------------------------------------------------
  # Step compare: the same pins traced at the top, table
  # ---------------------------------------------------------------------------

  if {$step eq "compare"} {
    if {![file readable $stem.flat.$side.tsv]} {
      stop "flat slacks" "missing $stem.flat.$side.tsv"
    }
    set rows {}
    set stream [open $stem.flat.$side.tsv]
    foreach line [split [string trim [read $stream]] \n] {
      lassign [split $line \t] name direction top_slack flat_slack flat_start flat_end lists
      set path [trace $name $side]
      if {$path eq ""} {
        check 0 "top path" "none through $name"
        continue
      }
      lassign $path top_start top_end
      # Across an input the top path starts where the flat one does, and
      # across an output it ends where the flat one does
      set matched [expr {$direction eq "input" ? $top_start eq $flat_start : $top_end eq $flat_end}]
      lappend rows [list $name $direction $top_slack $flat_slack $top_start $top_end \
        $flat_start $flat_end $lists $matched]
    }
    close $stream
    if {[llength $rows] == 0} {
      stop "top paths traced" "no partition pin listed by the flat step"
    }
    check [expr {$failures == 0}] "top paths traced" "[llength $rows] partition pins"

    foreach {list_name title} {top "Ten worst at the top (view slack)" flat "Ten worst flat"} {
      # Untimed slacks sort last
      set keyed {}
      foreach row $rows {
        if {$list_name in [split [lindex $row 8] ,]} {
          set key [lindex $row [expr {$list_name eq "top" ? 2 : 3}]]
          lappend keyed [list [expr {$key eq "" ? 1e30 : $key}] $row]
        }
      }
      say ""
      say "$title, slack in ps, difference flat less top, * where the top-side register differs"
      say [format "  %8s  %8s  %8s  %-3s  %-26s  %s" top flat diff dir "partition pin" "flat path"]
      foreach row [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}] {
        lassign $row name direction top_slack flat_slack top_start top_end flat_start flat_end lists matched
        set difference [expr {$top_slack ne "" && $flat_slack ne "" ? [format %.1f [expr {$flat_slack - $top_slack}]] : "-"}]
        say [format "  %8s  %8s  %8s  %-3s  %-26s  %s -> %s%s" [slack_text $top_slack] [slack_text $flat_slack] \
          $difference [expr {$direction eq "input" ? "in" : "out"}] $name $flat_start $flat_end \
          [expr {$matched ? "" : " *"}]]
      }
    }

    set differing [lsearch -all -inline -index 9 $rows 0]
    if {[llength $differing] > 0} {
      say ""
      say "Top path of the starred rows"
      foreach row $differing {
        lassign $row name direction top_slack flat_slack top_start top_end
        say "  $name: $top_start -> $top_end"
      }
    }
  }
}

close $report_file
exit [expr {$failures > 0}]
