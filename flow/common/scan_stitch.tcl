# =============================================================================
# scan_stitch.tcl : scan chains by clock source and placement
# =============================================================================

# Expects scan_groups: pairs of clock source pattern and chain count, taken
# in chain order, and scan_report: the file that lists every chain. Chains
# take the scan ports from scan_first_chain on, 0 unless it is set. Groups
# in scan_north_groups have their ports on the north edge.

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set max_length 1000

proc driving_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Walk the clock back through buffers, inverters and clock gates to a port
# or to the clock mux that drives it
proc clock_source {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {true} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driving_inst $net]
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return [$driver getName]
    }
  }
}

# -----------------------------------------------------------------------------
# Flops by clock source
# -----------------------------------------------------------------------------

set group_flops [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source $inst]
  set group ""
  foreach {pattern count} $scan_groups {
    if {[string match $pattern $source]} {
      set group $pattern
      break
    }
  }
  if {$group eq ""} {
    error "scan flop [$inst getName] is clocked from $source, which no chain group takes"
  }
  dict lappend group_flops $group $inst
}

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------

# A group is cut into vertical strips, one a chain. Each chain climbs the
# west half of its strip and returns down the east half, so that both of its
# ends lie near the south edge, and snakes along the rows in each half. A
# chain with its ports on the north edge runs the other way round.
proc strip_order {flops row_pitch north} {
  set by_x [lsort -real -index 1 [lmap flop $flops {
    set location [$flop getLocation]
    list $flop [lindex $location 0] [lindex $location 1]
  }]]
  set half [expr {([llength $by_x] + 1) / 2}]
  set order {}
  set directions [expr {$north ? {-1 1} : {1 -1}}]
  foreach side [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction $directions {
    set keyed [lmap entry $side {
      lassign $entry flop x y
      set row [expr {int($y / $row_pitch)}]
      set along [expr {$row % 2 ? -$x : $x}]
      list $flop [expr {$direction * $row}] $along
    }]
    foreach entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

set row_pitch [expr {round(0.27 * $dbu)}]
set chains {}
foreach {pattern count} $scan_groups {
  set flops [expr {[dict exists $group_flops $pattern] ? [dict get $group_flops $pattern] : {}}]
  set by_x [lmap entry [lsort -integer -index 1 [lmap flop $flops {
    list $flop [lindex [$flop getLocation] 0]
  }]] {lindex $entry 0}]
  set per_chain [expr {([llength $by_x] + $count - 1) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set strip [lrange $by_x [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
    set falling {}
    set rising {}
    set north [expr {[info exists scan_north_groups] && $pattern in $scan_north_groups}]
    foreach flop [strip_order $strip $row_pitch $north] {
      if {[string match SDFL* [[$flop getMaster] getName]]} {
        lappend falling $flop
      } else {
        lappend rising $flop
      }
    }
    # Falling-edge flops lead the chain. Behind a rising-edge flop, one would
    # take the same bit in the same shift cycle and hold no bit of its own.
    lappend chains $pattern [concat $falling $rising]
  }
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

set report [open $scan_report w]
set chain [expr {[info exists scan_first_chain] ? $scan_first_chain : 0}]
foreach {pattern flops} $chains {
  set length [llength $flops]
  if {$length == 0 || $length > $max_length} {
    error "scan chain $chain has $length flops"
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$flop getName]"]
      $output connect $previous
    }
  }

  # The RTL ties scan_out low. The last flop takes the tie's place at the port
  # or at the port's buffer, and a tie cell left without loads goes.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set entry $port
  set tie_net [$port getNet]
  set tie [driving_inst $tie_net]
  while {[string match BUF* [[$tie getMaster] getName]]} {
    set entry [$tie findITerm A]
    set tie_net [$entry getNet]
    set tie [driving_inst $tie_net]
  }
  if {![string match TIELO* [[$tie getMaster] getName]]} {
    error "scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
  }
  if {$entry eq $port} {
    $port disconnect
  }
  $entry connect $previous
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  puts "scan_stitch: chain $chain, $pattern, $length flops"
  puts $report "chain $chain source $pattern length $length"
  foreach flop $flops {
    puts $report "  [$flop getName]"
  }
  incr chain
}
close $report
