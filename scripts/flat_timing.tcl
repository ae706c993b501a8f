# =============================================================================
# flat_timing.tcl : setup and hold of both levels timed flat
# =============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

set mode $::env(FLAT_MODE)

proc clock_name {clock} {
  return [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
}

# Setup and hold at every corner, since a partition output's hold at SS is
# checked nowhere else across the boundary
set excerpt [open $::env(EXCERPT_FILE) w]
foreach side {max min} {
  set check_name [expr {$side eq "max" ? "setup" : "hold"}]

  # ---------------------------------------------------------------------------
  # Worst endpoints
  # ---------------------------------------------------------------------------

  set worst      [worst_slack -$side]
  set total      [total_negative_slack -$side]
  set violators  [sta::endpoint_violation_count $side]

  # Path groups are searched apart, so an endpoint can come back once per clock
  set ends [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack]
  set worst_ends {}
  set seen {}
  foreach end $ends {
    set endpoint [get_full_name [$end pin]]
    if {[dict exists $seen $endpoint]} {
      continue
    }
    dict set seen $endpoint 1
    lappend worst_ends $end
    if {[llength $worst_ends] == 20} {
      break
    }
  }

  set endpoint_lines {}
  foreach end $worst_ends {
    set start [get_full_name [[[$end path] start_path] pin]]
    lappend endpoint_lines [format "  %9s  %-10s  %-56s  from %s" [ps [$end slack]] \
      [clock_name [$end target_clk]] [get_full_name [$end pin]] $start]
  }

  # ---------------------------------------------------------------------------
  # Report
  # ---------------------------------------------------------------------------

  set summary [format "worst %.1f ps, TNS %.3f ns, %d violating endpoints" \
    $worst [expr {$total / 1000.0}] $violators]

  say ""
  say "$check_name, mode $mode, corner $corner"
  check [expr {$worst >= 0}] "$check_name $mode $corner" $summary

  say ""
  say "Worst endpoints (slack ps, capture clock, endpoint, start point)"
  foreach line $endpoint_lines {
    say $line
  }

  say ""
  say "Worst paths"
  # Each report_checks searches afresh and frees the path ends found before,
  # so only their pins are kept
  set worst_pins [lmap end [lrange $worst_ends 0 4] {$end pin}]
  foreach pin $worst_pins {
    capture path_text "worst paths" {
      report_checks -path_delay $side -to $pin -format full_clock_expanded \
        -fields {slew cap input_pin fanout} -digits 1
    }
    say [string trimright $path_text]
    say ""
  }

  # ---------------------------------------------------------------------------
  # Excerpt for the run record
  # ---------------------------------------------------------------------------

  puts $excerpt "flat $check_name, mode $mode, corner $corner"
  if {$placed} {
    puts $excerpt "  development inputs, [expr {$propagate_clocks ? "propagated" : "ideal"}] clocks"
  }
  puts $excerpt "  netlists $top_netlist, $lane_netlist"
  puts $excerpt "  parasitics $top_spef, $lane_spef"
  puts $excerpt [format "  %-4s  %s" [expr {$worst >= 0 ? "pass" : "FAIL"}] $summary]
  foreach line [lrange $endpoint_lines 0 4] {
    puts $excerpt $line
  }
}
close $excerpt

close $report_file
exit [expr {$failures > 0}]
