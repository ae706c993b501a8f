# =============================================================================
# clock_report.tcl : trunk, gating and leaf clocks of the flat block
# =============================================================================

set propagate_clocks 1
source [file join [file dirname [info script]] flat_load.tcl]

# -----------------------------------------------------------------------------
# Latency at a pin
# -----------------------------------------------------------------------------

# Early and late latency of one transition at a pin, for each clock that
# reaches it, counted from the source edge that launched it
proc latencies {pin transition} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} {
        continue
      }
      set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set latency [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]
      if {![dict exists $found $clock $side]} {
        dict set found $clock $side $latency
      } else {
        dict set found $clock $side [::tcl::mathfunc::$side [dict get $found $clock $side] $latency]
      }
    }
    $paths finish
  }
  return $found
}

# The midpoint of early and late latency in ps, so the derates cancel
proc midpoint {sides} {
  if {![dict exists $sides min] || ![dict exists $sides max]} {
    return ""
  }
  return [expr {[sta::time_sta_ui [dict get $sides min]] / 2.0 + [sta::time_sta_ui [dict get $sides max]] / 2.0}]
}

# Edge of a register clock pin that launches data
proc active_edge {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex out_edge_iterator]
  set active rise
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Smallest and largest value of a list of {name value}, as {name value name value}
proc span {entries} {
  set sorted [lsort -real -index 1 $entries]
  return [concat [lindex $sorted 0] [lindex $sorted end]]
}

# Arrivals are found on demand, so every vertex is timed first
worst_slack -max
worst_slack -min

say ""
say "Latencies are the midpoint of the early and late arrival of the active edge,"
say "counted from the clock's source edge, with propagated clocks."

# -----------------------------------------------------------------------------
# Trunk endpoints
# -----------------------------------------------------------------------------

set trunk_limit 25.0

set endpoint_names {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend endpoint_names u_gate_lane$lane
}
lappend endpoint_names u_gate_adapt u_top_clk_buf

set endpoint_cells [dict create]
foreach cell [get_cells -filter "is_hierarchical == 0" *] {
  set name [plain [get_full_name $cell]]
  if {[regexp {^u_clock\.(u_gate_(?:lane\d|adapt)|u_top_clk_buf)(?:\W|$)} $name -> endpoint]} {
    dict lappend endpoint_cells $endpoint $cell
  }
}

say ""
say "Trunk arrival of core_clk at the regional gates and the matched buffer"
set trunk {}
foreach endpoint $endpoint_names {
  set cells [expr {[dict exists $endpoint_cells $endpoint] ? [dict get $endpoint_cells $endpoint] : {}}]
  if {[llength $cells] != 1} {
    check 0 "trunk endpoint $endpoint" "[llength $cells] cells found, exactly one expected"
    continue
  }
  set cell [lindex $cells 0]
  set arrival ""
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set found [latencies $pin rise]
    if {[dict exists $found core_clk]} {
      set arrival [midpoint [dict get $found core_clk]]
      set pin_name [plain [get_full_name $pin]]
      break
    }
  }
  if {$arrival eq ""} {
    check 0 "trunk endpoint $endpoint" "core_clk reaches no input of [plain [get_full_name $cell]]"
    continue
  }
  say [format "  %-16s %8.1f ps  %s (%s)" $endpoint $arrival $pin_name [get_property $cell ref_name]]
  lappend trunk [list $endpoint $arrival]
}

set gates [lsearch -all -inline -not -index 0 $trunk u_top_clk_buf]
if {[llength $gates] == 9} {
  lassign [span $gates] early_name early late_name late
  check [expr {$late - $early <= $trunk_limit}] "trunk spread, nine gates" \
    [format "%.1f ps (at most %.0f), %s %.1f to %s %.1f ps" [expr {$late - $early}] $trunk_limit \
      $early_name $early $late_name $late]
}
if {[llength $trunk] == 10} {
  lassign [span $trunk] early_name early late_name late
  check [expr {$late - $early <= $trunk_limit}] "trunk spread, ten endpoints" \
    [format "%.1f ps (at most %.0f), %s %.1f to %s %.1f ps" [expr {$late - $early}] $trunk_limit \
      $early_name $early $late_name $late]
}

# -----------------------------------------------------------------------------
# Clock gating
# -----------------------------------------------------------------------------

say ""
say "Clock gating checks at the gate enables"
foreach endpoint [lrange $endpoint_names 0 8] {
  if {![dict exists $endpoint_cells $endpoint] || [llength [dict get $endpoint_cells $endpoint]] != 1} {
    check 0 "gating $endpoint" "gate not found"
    continue
  }
  set enable [get_pins -quiet -of_objects [dict get $endpoint_cells $endpoint] -filter "lib_pin_name == ENA"]
  if {$enable eq ""} {
    check 0 "gating $endpoint" "no ENA pin on [get_property [dict get $endpoint_cells $endpoint] ref_name]"
    continue
  }
  set setup [get_property $enable slack_max]
  set hold  [get_property $enable slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e9 || abs($hold) > 1e9} {
    check 0 "gating $endpoint" "enable is not timed (setup $setup, hold $hold)"
    continue
  }
  check [expr {$setup >= 0 && $hold >= 0}] "gating $endpoint" \
    [format "setup %.1f ps, hold %.1f ps at %s" $setup $hold [plain [get_full_name $enable]]]
}

# -----------------------------------------------------------------------------
# Register clock pins
# -----------------------------------------------------------------------------

# {{clock group} {{pin latency} ...}}, where the group is a partition
# instance or top. Gates and SRAMs are counted apart.
set flops [dict create]
set srams {}
set untimed {}
foreach pin [sta::all_registers -clock_pins] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $ref] || [string match fakeregfile* $ref]} {
    continue
  }
  set name [plain [get_full_name $pin]]
  set found [latencies $pin [active_edge $pin]]
  if {[dict size $found] == 0} {
    lappend untimed $name
    continue
  }
  set group [expr {[regexp {^(u_lane\d)/} $name -> partition] ? $partition : "top"}]
  dict for {clock sides} $found {
    set latency [midpoint $sides]
    if {$latency eq ""} {
      continue
    }
    dict lappend flops [list $clock $group] [list $name $latency]
  }
}

# The SRAM write clock launches nothing, so every SRAM input is searched
# for clock arrivals
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeregfile*" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    dict for {clock sides} [latencies $pin rise] {
      set latency [midpoint $sides]
      if {$latency ne ""} {
        lappend srams [list [plain [get_full_name $pin]] $latency $clock]
      }
    }
  }
}

# Flops of one clock by group
proc clock_groups {flops clock} {
  set groups [dict create]
  dict for {key entries} $flops {
    lassign $key flop_clock group
    if {$flop_clock eq $clock} {
      dict set groups $group $entries
    }
  }
  return $groups
}

# Register clock pins that no clock reaches are listed, not judged
if {[llength $untimed] > 0} {
  say ""
  say "[llength $untimed] register clock pins reached by no propagated clock, first [lrange $untimed 0 4]"
}

# -----------------------------------------------------------------------------
# core_clk at flops and SRAMs
# -----------------------------------------------------------------------------

# Insertion and skew limits hold at SS. At FF the figures are listed only.
proc leaf_check {ok item detail} {
  if {$::corner eq "SS"} {
    check $ok $item $detail
  } else {
    say [format "  info  %-34s %s" $item $detail]
  }
}

set insertion_limit      595.0
set block_skew_limit     100.0
set partition_skew_limit 80.0

say ""
say "core_clk insertion and skew"
set core_groups [clock_groups $flops core_clk]
set core_all {}
dict for {group entries} $core_groups {
  lappend core_all {*}$entries
}
if {[llength $core_all] == 0} {
  check 0 "core_clk insertion at flops" "core_clk reaches no flop"
} else {
  lassign [span $core_all] early_pin early late_pin late
  leaf_check [expr {$late <= $insertion_limit}] "core_clk insertion at flops" \
    [format "%.1f ps (at most %.0f) at %s, %d flops" $late $insertion_limit $late_pin [llength $core_all]]
  leaf_check [expr {$late - $early <= $block_skew_limit}] "core_clk skew across the block" \
    [format "%.1f ps (at most %.0f), %.1f at %s to %.1f ps" [expr {$late - $early}] $block_skew_limit \
      $early $early_pin $late]
}

foreach group [lsort -dictionary [dict keys $core_groups]] {
  set entries [dict get $core_groups $group]
  lassign [span $entries] early_pin early late_pin late
  if {$group eq "top"} {
    say [format "  info  %-34s %.1f to %.1f ps, %d flops" "core_clk at top flops" $early $late [llength $entries]]
    continue
  }
  leaf_check [expr {$late - $early <= $partition_skew_limit}] "core_clk skew in $group" \
    [format "%.1f ps (at most %.0f), %.1f to %.1f ps, %d flops" [expr {$late - $early}] $partition_skew_limit \
      $early $late [llength $entries]]
}
foreach partition $partition_names {
  if {![dict exists $core_groups $partition]} {
    check 0 "core_clk skew in $partition" "core_clk reaches no flop of $partition"
  }
}

say ""
say "SRAM clock pins"
set sram_core {}
foreach entry [lsort -index 0 -dictionary $srams] {
  lassign $entry name latency clock
  say [format "  %8.1f ps  %-9s %s" $latency $clock $name]
  if {$clock eq "core_clk"} {
    lappend sram_core [list $name $latency]
  }
}
if {[llength $sram_core] == 0} {
  check 0 "core_clk insertion at SRAMs" "core_clk reaches no SRAM clock pin"
} else {
  lassign [span $sram_core] early_pin early late_pin late
  leaf_check [expr {$late <= $insertion_limit}] "core_clk insertion at SRAMs" \
    [format "%.1f ps (at most %.0f) at %s, %d clock pins" $late $insertion_limit $late_pin [llength $sram_core]]
}

# -----------------------------------------------------------------------------
# lane_clk0 to lane_clk7
# -----------------------------------------------------------------------------

set lane_insertion_limit 350.0
set lane_skew_limit      80.0

say ""
say "lane_clk insertion and skew"
for {set lane 0} {$lane < 8} {incr lane} {
  set clock lane_clk$lane
  set groups [clock_groups $flops $clock]
  if {[dict size $groups] == 0} {
    check 0 "$clock insertion" "$clock reaches no flop"
    continue
  }
  set entries {}
  dict for {group group_entries} $groups {
    lappend entries {*}$group_entries
  }
  set where [lsort [dict keys $groups]]
  lassign [span $entries] early_pin early late_pin late
  leaf_check [expr {$late <= $lane_insertion_limit}] "$clock insertion" \
    [format "%.1f ps (at most %.0f) at %s, %d flops in %s" $late $lane_insertion_limit $late_pin \
      [llength $entries] [join $where {, }]]
  leaf_check [expr {$late - $early <= $lane_skew_limit}] "$clock skew" \
    [format "%.1f ps (at most %.0f), %.1f to %.1f ps" [expr {$late - $early}] $lane_skew_limit $early $late]
}

# The arrival at the register that the port budgets count from, which the
# chip matches at its own interface registers (listed, not judged)
say ""
say "port budget reference"
if {![info exists ::budget_reference_pins] || [dict size $::budget_reference_pins] == 0} {
  say "  info  port budget reference               no reference pins read from the top's sign-off"
} else {
  dict for {clock pin_name} $::budget_reference_pins {
    set pin [get_pins $pin_name]
    set latency ""
    if {[llength $pin] == 1 && [dict exists [latencies $pin rise] $clock]} {
      set latency [midpoint [dict get [latencies $pin rise] $clock]]
    }
    if {$latency eq ""} {
      check 0 "$clock budget reference" "no arrival of $clock at $pin_name"
    } else {
      say [format "  info  %-34s %.1f ps at %s" "$clock budget reference" $latency $pin_name]
    }
  }
}

say ""
say [expr {$failures > 0 ? "clock report $corner: $failures items FAIL" : "clock report $corner: every item passes"}]
close $report_file
exit [expr {$failures > 0}]
