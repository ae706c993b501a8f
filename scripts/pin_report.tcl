# =============================================================================
# pin_report.tcl : pin order, layers and positions by edge, from a database
# =============================================================================
# A report for the integration notes, not a check. It reads the final
# database of the top (PIN_DB) and writes, for each die edge, the signal pins
# in their order along it, merged into runs of one bus with consecutive bits,
# with the layers and the span of each run. It also lists the partitions'
# origins. A pin that is not on an edge, or has no shape, is listed as such
# and makes the script exit with 1, as does a database that can't be read.

set db_path $::env(PIN_DB)
set out [open $::env(REPORT_FILE) w]
proc say {text} {
  puts $text
  puts $::out $text
}

set db [odb::dbDatabase_create]
if {[catch {odb::read_db $db $db_path} message]} {
  say "cannot read $db_path: $message"
  exit 1
}
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]
set x1 [$die xMax]
set y1 [$die yMax]
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

say "Pin report of [$block getName], database $db_path"
say "die [um [expr {$x1 - $x0}]] x [um [expr {$y1 - $y0}]] um"
say ""

# Each signal pin: edge, position along the edge, layer, name
set problems 0
set rows {}
set ::shapes [dict create]
foreach bterm [$block getBTerms] {
  set type [[$bterm getNet] getSigType]
  if {$type in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] == 0} {
    say "no shape: $name"
    incr problems
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  # Width along the edge and depth into the die, by layer
  set dx [expr {[$box xMax] - [$box xMin]}]
  set dy [expr {[$box yMax] - [$box yMin]}]
  if {[$box yMax] >= $y1 || [$box yMin] <= $y0} {
    dict set ::shapes "$layer width [um $dx] depth [um $dy]" 1
  } else {
    dict set ::shapes "$layer width [um $dy] depth [um $dx]" 1
  }
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMax] >= $y1} {
    lappend rows [list north $cx $layer $name]
  } elseif {[$box yMin] <= $y0} {
    lappend rows [list south $cx $layer $name]
  } elseif {[$box xMin] <= $x0} {
    lappend rows [list west $cy $layer $name]
  } elseif {[$box xMax] >= $x1} {
    lappend rows [list east $cy $layer $name]
  } else {
    say "not on an edge: $name at [um $cx], [um $cy]"
    incr problems
  }
}

# Runs of one bus with bits one apart, in the order along the edge
proc flush_run {} {
  upvar run run
  if {[llength $run] == 0} {
    return
  }
  lassign [lindex $run 0] first_pos first_layer first_bus first_bit
  lassign [lindex $run end] last_pos last_layer last_bus last_bit
  set layers [lsort -unique [lmap item $run {lindex $item 1}]]
  if {$first_bit eq ""} {
    set label $first_bus
  } elseif {$first_bit == $last_bit} {
    set label "$first_bus\[$first_bit\]"
  } else {
    set label "$first_bus\[$first_bit:$last_bit\]"
  }
  say [format "  %-28s %5d  %-8s %10s to %10s" $label [llength $run] [join $layers ,] \
    [um $first_pos] [um $last_pos]]
  set run {}
}

foreach edge {north south west east} {
  set pins [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]]
  set axis [expr {$edge in {north south} ? "x" : "y"}]
  say "$edge edge: [llength $pins] pins, $axis in um, in order along the edge"
  say [format "  %-28s %5s  %-8s %10s    %10s" "bus and bits" count layers first last]
  set run {}
  foreach pin $pins {
    lassign $pin edge_name pos layer name
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    } else {
      set bus $name
      set bit ""
    }
    if {[llength $run] > 0} {
      lassign [lindex $run end] last_pos last_layer last_bus last_bit
      if {$bus ne $last_bus || $bit eq "" || $last_bit eq "" || abs($bit - $last_bit) != 1 ||
          ([llength $run] > 1 && ($bit - $last_bit) != ([lindex $run end 3] - [lindex $run end-1 3]))} {
        flush_run
      }
    }
    lappend run [list $pos $layer $bus $bit]
  }
  flush_run
  say ""
}

say "pin shapes, um"
foreach shape [lsort [dict keys $::shapes]] {
  say "  $shape"
}
say ""

say "partitions, origin, orientation and size in um"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] eq "kkr_lane"} {
    lassign [$inst getOrigin] ox oy
    set master [$inst getMaster]
    say [format "  %-10s x %10s  y %10s  %s  %s x %s" [$inst getName] [um [expr {$ox - $x0}]] \
      [um [expr {$oy - $y0}]] [$inst getOrient] [um [$master getWidth]] [um [$master getHeight]]]
  }
}
say ""
say "$problems pins off an edge or without a shape"
close $out
exit [expr {$problems > 0}]
