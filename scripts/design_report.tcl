# =============================================================================
# design_report.tcl : SLVT share and IR drop split by level
# =============================================================================

package require json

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

set lane_db   $::env(DESIGN_LANE_DB)
set top_db    $::env(DESIGN_TOP_DB)
set lane_json $::env(DESIGN_LANE_JSON)
set top_json  $::env(DESIGN_TOP_JSON)

say "databases $lane_db, $top_db"
say "sign-off reports $lane_json, $top_json"
if {[info exists ::env(DESIGN_PLACED)] && $::env(DESIGN_PLACED)} {
  say "DEVELOPMENT INPUTS: $::env(DESIGN_STAGE) databases"
}

# -----------------------------------------------------------------------------
# SLVT share
# -----------------------------------------------------------------------------

set slvt_limit 25.0

# Standard cells and SLVT cells of one level, without taps, fill, decap,
# endcaps, macros and partitions. Returns {cells slvt partitions}.
proc count_cells {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set cells 0
  set slvt 0
  set partitions 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name eq "kkr_lane"} {
      incr partitions
      continue
    }
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  odb::dbDatabase_destroy $db
  return [list $cells $slvt $partitions]
}

proc share {slvt cells} {
  return [expr {$cells > 0 ? 100.0 * $slvt / $cells : 100.0}]
}

say ""
say "SLVT share of standard cells"
set counted 1
foreach {level path} [list kkr_lane $lane_db detmold_kkr $top_db] {
  if {![file readable $path]} {
    check 0 "SLVT $level" "missing $path"
    set counted 0
    continue
  }
  lassign [count_cells $path] cells($level) slvt($level) partitions($level)
  set percent [share $slvt($level) $cells($level)]
  check [expr {$cells($level) > 0 && $percent <= $slvt_limit}] "SLVT $level" \
    [format "%.1f%% (at most %.0f%%), %d of %d cells" $percent $slvt_limit $slvt($level) $cells($level)]
}

if {!$counted} {
  check 0 "SLVT whole block" "a level was not counted"
} else {
  set copies $partitions(detmold_kkr)
  set block_cells [expr {$copies * $cells(kkr_lane) + $cells(detmold_kkr)}]
  set block_slvt  [expr {$copies * $slvt(kkr_lane) + $slvt(detmold_kkr)}]
  set percent [share $block_slvt $block_cells]
  check [expr {$copies == 8 && $percent <= $slvt_limit}] "SLVT whole block" \
    [format "%.1f%% (at most %.0f%%), %d of %d cells, %d partitions and top" \
      $percent $slvt_limit $block_slvt $block_cells $copies]
}

# -----------------------------------------------------------------------------
# IR drop split
# -----------------------------------------------------------------------------

# Each level's share is its locked ir_drop_pct, and the two add up on a rail
set rail_limit 3.0

proc locked_limit {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} $text -> limit]} {
    error "no ir_drop_pct in $path"
  }
  return $limit
}

# {net percent} from a sign-off report, or an error that says what is missing
proc level_drops {path level} {
  if {![file readable $path]} {
    error "missing $path"
  }
  set stream [open $path]
  set report [json::json2dict [read $stream]]
  close $stream
  if {[dict get $report name] ne $level} {
    error "$path is a report of [dict get $report name]"
  }
  if {"ir" in [dict get $report not_run] || ![dict exists $report checks ir]} {
    error "the check ir was not run in $path"
  }
  set drops {}
  foreach item [dict get $report checks ir items] {
    if {![regexp {^drop/(.+)$} [dict get $item name] -> net]} {
      continue
    }
    if {[regexp {^([-+0-9.eE]+) %} [dict get $item text] -> percent]} {
      dict set drops $net $percent
    } else {
      dict set drops $net "no figure ([dict get $item text])"
    }
  }
  if {[dict size $drops] == 0} {
    set items [dict get $report checks ir items]
    set reason [expr {[llength $items] > 0 ? [dict get [lindex $items 0] text] : "no items"}]
    error "no supply net has a drop figure in $path, the check ir is [dict get $report checks ir status]: $reason"
  }
  return $drops
}

say ""
say "Static IR drop by rail"
set limit(kkr_lane)    [locked_limit $::env(DESIGN_LANE_LIMITS)]
set limit(detmold_kkr) [locked_limit $::env(DESIGN_TOP_LIMITS)]
set drops [dict create]
foreach {level path} [list kkr_lane $lane_json detmold_kkr $top_json] {
  if {[catch {level_drops $path $level} found]} {
    check 0 "IR $level" $found
    continue
  }
  dict set drops $level $found
}

# Each level against its own share, then both levels on each rail
set nets {}
dict for {level found} $drops {
  dict for {net value} $found {
    lappend nets $net
    if {[string is double -strict $value]} {
      check [expr {$value <= $limit($level)}] "IR $level $net" \
        [format "%.3f%% (at most %s%%)" $value $limit($level)]
    } else {
      check 0 "IR $level $net" $value
    }
  }
}
foreach net [lsort -unique $nets] {
  set values {}
  foreach level {kkr_lane detmold_kkr} {
    if {![dict exists $drops $level $net]} {
      check 0 "IR $level $net" "no figure in the sign-off report"
    } elseif {[string is double -strict [dict get $drops $level $net]]} {
      lappend values [dict get $drops $level $net]
    }
  }
  if {[llength $values] == 2} {
    set total [expr {[lindex $values 0] + [lindex $values 1]}]
    check [expr {$total <= $rail_limit}] "IR rail $net, both levels" \
      [format "%.3f%% (at most %.0f%%)" $total $rail_limit]
  } else {
    check 0 "IR rail $net, both levels" "a level has no figure"
  }
}

say ""
say [expr {$failures > 0 ? "design report: $failures items FAIL" : "design report: every item passes"}]
close $report_file
exit [expr {$failures > 0}]
