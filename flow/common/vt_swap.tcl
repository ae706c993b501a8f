# =============================================================================
# vt_swap.tcl : threshold voltage swaps on a routed database
# =============================================================================

# The flavours share one layout, so a swap keeps every route. repair_timing
# is not used on routed databases, because it crashes in the global router's
# callback.
set faster {_R _L _L _SL}

# Every cell on a path short of the margin at the slow corner moves one
# threshold voltage faster, and the paths are timed again
proc swap_setup_paths {margin setup_scene} {
  for {set round 0} {$round < 20} {incr round} {
    set ends [find_timing_paths -path_delay max -scenes $setup_scene \
      -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin]
    set swaps {}
    foreach end $ends {
      foreach point [get_property $end points] {
        set cell [get_cells -of_objects [get_property $point pin]]
        if {![regexp {^(.*)(_R|_L)$} [get_property $cell ref_name] -> base vt]} {
          continue
        }
        dict set swaps [get_full_name $cell] $base[dict get $::faster $vt]
      }
    }
    if {[dict size $swaps] == 0} {
      break
    }
    dict for {name master} $swaps {
      replace_cell [get_cells $name] $master
    }
    puts "route repair: round $round, [llength $ends] endpoints under $margin ps, [dict size $swaps] swaps"
  }
}

# The driver of each net over its slew limit moves one threshold voltage
# faster
proc swap_slew_drivers {} {
  for {set round 0} {$round < 3} {incr round} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set swaps {}
    foreach line [split $report "\n"] {
      if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      if {[get_property $pin direction] ne "output"} {
        set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      }
      foreach driver $pin {
        set cell [get_cells -of_objects $driver]
        if {[regexp {^(.*)(_R|_L)$} [get_property $cell ref_name] -> base vt]} {
          dict set swaps [get_full_name $cell] $base[dict get $::faster $vt]
        }
      }
    }
    if {[dict size $swaps] == 0} {
      break
    }
    dict for {name master} $swaps {
      replace_cell [get_cells $name] $master
    }
    puts "route repair: slew round $round, [dict size $swaps] drivers swapped"
  }
}

# Hold after the last routing: every cell on a path short of the hold
# margin at the fast corner moves one threshold voltage slower, launching
# register included, if the setup slack through its output at the slow
# corner keeps the room given. Buffers of the ECO are regular already and
# stay. The paths are timed again after each round.
set slower {_SL _L _L _R}
proc swap_hold_paths {margin hold_scene setup_scene setup_room} {
  for {set round 0} {$round < 5} {incr round} {
    set ends [find_timing_paths -path_delay min -scenes $hold_scene \
      -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin]
    # Path ends are freed by the next search, so the cells are read out first
    set candidates [dict create]
    foreach end $ends {
      set points [get_property $end points]
      foreach point [lrange $points 0 end-1] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        if {![regexp {^(.*)(_SL|_L)$} [get_property $cell ref_name] -> base vt]} {
          continue
        }
        dict set candidates [get_full_name $cell] [list [get_full_name $pin] $base[dict get $::slower $vt]]
      }
    }
    set swaps 0
    set kept 0
    dict for {name entry} $candidates {
      lassign $entry pin_name master
      set setup [get_property [lindex [find_timing_paths -path_delay max -scenes $setup_scene \
        -through [get_pins $pin_name]] 0] slack]
      if {$setup ne "" && $setup < $setup_room} {
        incr kept
        continue
      }
      replace_cell [get_cells $name] $master
      incr swaps
    }
    puts "route repair: hold round $round, [llength $ends] endpoints under $margin ps, $swaps swaps, $kept cells without setup room"
    if {$swaps == 0} {
      break
    }
  }
}
