# =============================================================================
# window_taps.tcl : extra well taps, so that every small window holds a tap
# =============================================================================

# tapcell -distance 25 leaves up to 25 um between the taps of a row, and
# half the rows hold none. Every transistor is then within 13 um of a tap,
# well inside the kit's 30 um latch-up rule (ACTIVE.LUP.1). But the rule is
# judged window by window on clips of about 10 um, and a clip that holds
# logic and no tap is marked (run R10: 58 markers in 29 windows). These
# procedures add taps in free sites before the fill, in every row_step-th
# row at about pitch um apart, and count the squares of a given size that
# hold logic and no tap. A tap is one RVT site pair with the supply rails
# only, so it needs no routing and no new connection but the rails'.

set window_tap_master TAPCELL_ASAP7_75t_R
set window_tap_partitions {kkr_lane}

# Unit cells of one micron are kept in flat lists, row by row
proc window_grid_index {ix iy nx} {
  return [expr {$iy * $nx + $ix}]
}

# Free intervals of each row, from the placed instances that overlap it
proc window_free_intervals {block} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] $row]
  }
  set busy [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set ylo [$box yMin]
    set yhi [$box yMax]
    foreach entry $rows {
      lassign $entry rylo ryhi rxlo rxhi row
      if {$rylo >= $yhi || $ryhi <= $ylo} {
        continue
      }
      if {[$box xMin] >= $rxhi || [$box xMax] <= $rxlo} {
        continue
      }
      dict lappend busy $row [list [$box xMin] [$box xMax]]
    }
  }
  set free {}
  foreach entry $rows {
    lassign $entry rylo ryhi rxlo rxhi row
    set spans [expr {[dict exists $busy $row] ? [lsort -integer -index 0 [dict get $busy $row]] : {}}]
    set gaps {}
    set cursor $rxlo
    foreach span $spans {
      lassign $span a b
      if {$a > $cursor} {
        lappend gaps [list $cursor $a]
      }
      if {$b > $cursor} {
        set cursor $b
      }
    }
    if {$cursor < $rxhi} {
      lappend gaps [list $cursor $rxhi]
    }
    lappend free [list $row $rylo $rxlo $rxhi $gaps]
  }
  return $free
}

# Adds taps in every row_step-th row, one near each multiple of pitch um
# from the row's start, within search um of it; where that row has no free
# site there, the rows above and below are tried, up to three away. A
# target that already has a tap within half a pitch in its row is skipped.
# Returns the number added.
proc add_window_taps {pitch row_step search prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::window_tap_master]
  set tap_width [$master getWidth]
  set pitch_dbu [expr {round($pitch * $dbu)}]
  set search_dbu [expr {round($search * $dbu)}]

  # Existing taps, by row origin
  set taps [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::window_tap_master} {
      set box [$inst getBBox]
      dict lappend taps [$box yMin] [$box xMin]
    }
  }

  # Row segments and their free gaps, by row index
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core_ylo [[$block getCoreArea] yMin]
  set segments [dict create]
  set index_of [dict create]
  set n 0
  foreach entry [window_free_intervals $block] {
    lassign $entry row rylo rxlo rxhi gaps
    set index [expr {($rylo - $core_ylo) / $row_height}]
    dict lappend segments $index $n
    set segment($n) $entry
    incr n
  }

  set added 0
  set missed 0
  foreach index [lsort -integer [dict keys $segments]] {
    if {$index % $row_step != 0} {
      continue
    }
    foreach s [dict get $segments $index] {
      lassign $segment($s) row rylo rxlo rxhi gaps
      set existing [expr {[dict exists $taps $rylo] ? [dict get $taps $rylo] : {}}]
      for {set target [expr {$rxlo + $pitch_dbu}]} {$target < $rxhi - $pitch_dbu / 2} {incr target $pitch_dbu} {
        set near 0
        foreach x $existing {
          if {abs($x - $target) < $pitch_dbu / 2} {
            set near 1
            break
          }
        }
        if {$near} {
          continue
        }
        set placed 0
        foreach offset {0 1 -1 2 -2 3 -3} {
          if {![dict exists $segments [expr {$index + $offset}]]} {
            continue
          }
          foreach t [dict get $segments [expr {$index + $offset}]] {
            lassign $segment($t) trow trylo trxlo trxhi tgaps
            if {$target < $trxlo || $target >= $trxhi} {
              continue
            }
            set site_width [[$trow getSite] getWidth]
            set origin [lindex [$trow getOrigin] 0]
            set best ""
            set best_distance [expr {$search_dbu + 1}]
            foreach gap $tgaps {
              lassign $gap a b
              if {$b - $a < $tap_width} {
                continue
              }
              # Nearest site-aligned position inside the gap
              set lo [expr {$origin + (($a - $origin + $site_width - 1) / $site_width) * $site_width}]
              set hi [expr {$origin + (($b - $tap_width - $origin) / $site_width) * $site_width}]
              if {$hi < $lo} {
                continue
              }
              set p [expr {$origin + (($target - $origin) / $site_width) * $site_width}]
              if {$p < $lo} {
                set p $lo
              }
              if {$p > $hi} {
                set p $hi
              }
              set distance [expr {abs($p - $target)}]
              if {$distance < $best_distance} {
                set best $p
                set best_distance $distance
              }
            }
            if {$best eq ""} {
              continue
            }
            set inst [odb::dbInst_create $block $master ${prefix}_$added]
            $inst setOrient [$trow getOrient]
            $inst setLocation $best $trylo
            $inst setPlacementStatus FIRM
            if {$offset == 0} {
              lappend existing $best
            }
            # The gap that holds the tap is split around it
            set split {}
            foreach gap $tgaps {
              lassign $gap a b
              if {$best >= $a && $best + $tap_width <= $b} {
                if {$best > $a} {
                  lappend split [list $a $best]
                }
                if {$best + $tap_width < $b} {
                  lappend split [list [expr {$best + $tap_width}] $b]
                }
              } else {
                lappend split $gap
              }
            }
            set segment($t) [list $trow $trylo $trxlo $trxhi $split]
            if {$t == $s} {
              set gaps $split
            }
            incr added
            set placed 1
            break
          }
          if {$placed} {
            break
          }
        }
        if {!$placed} {
          incr missed
        }
      }
    }
  }
  puts "window taps: $added added, $missed targets without a free site within $search um in seven rows"
  return $added
}

# Tap origins of a partition, in its own coordinates, from its final DEF
set window_partition_taps [dict create]
proc read_partition_taps {master def_file} {
  set handle [open $def_file]
  set count 0
  set scale 1.0
  set taps {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      set scale [expr {double([window_db_units]) / $units}]
    }
    if {[regexp "^\\s*- \\S+ $::window_tap_master .*\\( (-?\\d+) (-?\\d+) \\)" $line -> x y]} {
      lappend taps [list [expr {round($x * $scale)}] [expr {round($y * $scale)}]]
      incr count
    }
  }
  close $handle
  if {$count == 0} {
    error "window taps: no $::window_tap_master in $def_file"
  }
  dict set ::window_partition_taps $master $taps
  puts "window taps: $count taps of $master read from $def_file"
}
proc window_db_units {} {
  return [[ord::get_db_block] getDbUnitsPerMicron]
}

# Counts the squares of size um, on a one-micron grid over the core, that
# overlap a standard cell and no tap. Partition instances count as taps
# along their left and right edges, where their end-cap taps stand in every
# row. Prints the first few and returns the count.
proc check_tap_windows {size} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set nx [expr {int(ceil(double([$die xMax]) / $dbu))}]
  set ny [expr {int(ceil(double([$die yMax]) / $dbu))}]
  set logic [lrepeat [expr {$nx * $ny}] 0]
  set tap [lrepeat [expr {$nx * $ny}] 0]
  set edge [expr {round(0.324 * $dbu)}]
  set tap_master [[ord::get_db] findMaster $::window_tap_master]
  set tap_width [$tap_master getWidth]
  set row_height [$tap_master getHeight]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set spans {}
    if {[$master getName] eq $::window_tap_master} {
      set kind tap
      lappend spans [list [$box xMin] [$box xMax]]
    } elseif {[lsearch -exact $::window_tap_partitions [$master getName]] >= 0} {
      # A partition's own taps, from its final DEF, or else the end caps
      # along its left and right edges
      if {[$inst getOrient] ne "R0"} {
        error "window taps: partition [$inst getName] is not placed upright"
      }
      lassign [$inst getOrigin] ox oy
      if {[dict exists $::window_partition_taps [$master getName]]} {
        foreach xy [dict get $::window_partition_taps [$master getName]] {
          lassign $xy tx ty
          set x [expr {$ox + $tx}]
          set y [expr {$oy + $ty}]
          for {set iy [expr {$y / $dbu}]} {$iy <= ($y + $row_height - 1) / $dbu} {incr iy} {
            for {set ix [expr {$x / $dbu}]} {$ix <= ($x + $tap_width - 1) / $dbu} {incr ix} {
              lset tap [window_grid_index $ix $iy $nx] 1
            }
          }
        }
        continue
      }
      set kind tap
      lappend spans [list [$box xMin] [expr {[$box xMin] + $edge}]]
      lappend spans [list [expr {[$box xMax] - $edge}] [$box xMax]]
    } elseif {[$master isCore] && ![$master isFiller]} {
      set kind logic
      lappend spans [list [$box xMin] [$box xMax]]
    } else {
      continue
    }
    set iy0 [expr {[$box yMin] / $dbu}]
    set iy1 [expr {([$box yMax] - 1) / $dbu}]
    foreach span $spans {
      lassign $span xlo xhi
      set ix0 [expr {$xlo / $dbu}]
      set ix1 [expr {($xhi - 1) / $dbu}]
      for {set iy $iy0} {$iy <= $iy1} {incr iy} {
        for {set ix $ix0} {$ix <= $ix1} {incr ix} {
          lset $kind [window_grid_index $ix $iy $nx] 1
        }
      }
    }
  }
  # Prefix sums over (nx+1) x (ny+1)
  set w [expr {$nx + 1}]
  foreach kind {logic tap} {
    set sum [lrepeat [expr {$w * ($ny + 1)}] 0]
    set grid [set $kind]
    for {set iy 0} {$iy < $ny} {incr iy} {
      set run 0
      for {set ix 0} {$ix < $nx} {incr ix} {
        incr run [lindex $grid [expr {$iy * $nx + $ix}]]
        lset sum [expr {($iy + 1) * $w + $ix + 1}] \
          [expr {[lindex $sum [expr {$iy * $w + $ix + 1}]] + $run}]
      }
    }
    set ${kind}_sum $sum
  }
  set bad 0
  set shown 0
  set ::window_bad_squares {}
  for {set y 0} {$y + $size <= $ny} {incr y} {
    for {set x 0} {$x + $size <= $nx} {incr x} {
      set x1 [expr {$x + $size}]
      set y1 [expr {$y + $size}]
      set count {}
      foreach kind {logic tap} {
        set s [set ${kind}_sum]
        lappend count [expr {[lindex $s [expr {$y1 * $w + $x1}]] - [lindex $s [expr {$y * $w + $x1}]] \
          - [lindex $s [expr {$y1 * $w + $x}]] + [lindex $s [expr {$y * $w + $x}]]}]
      }
      if {[lindex $count 0] > 0 && [lindex $count 1] == 0} {
        incr bad
        lappend ::window_bad_squares [list $x $y $x1 $y1]
        if {$shown < 10} {
          puts "window taps: no tap in ($x, $y) to ($x1, $y1) um"
          incr shown
        }
      }
    }
  }
  puts "window taps: $bad squares of $size um hold logic and no tap"
  return $bad
}

# Places a tap inside each square that check_tap_windows left without one,
# in the free site nearest the square's centre among the rows that lie
# inside it, until none is left or a pass places nothing. Partition
# channels and strips shorter than the row step get their taps this way.
# Returns the number of squares left.
proc fill_tap_windows {size prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::window_tap_master]
  set tap_width [$master getWidth]
  set added 0
  set bad [check_tap_windows $size]
  for {set pass 0} {$pass < 5 && $bad > 0} {incr pass} {
    set free [window_free_intervals $block]
    set placed {}
    foreach square $::window_bad_squares {
      lassign $square x0 y0 x1 y1
      set x0 [expr {$x0 * $dbu}]
      set y0 [expr {$y0 * $dbu}]
      set x1 [expr {$x1 * $dbu}]
      set y1 [expr {$y1 * $dbu}]
      set done 0
      foreach xy $placed {
        lassign $xy px py
        if {$px + $tap_width > $x0 && $px < $x1 && $py < $y1 && $py >= $y0 - [$master getHeight]} {
          set done 1
          break
        }
      }
      if {$done} {
        continue
      }
      set centre [expr {($x0 + $x1) / 2}]
      set best ""
      set best_distance ""
      set k 0
      foreach entry $free {
        lassign $entry row rylo rxlo rxhi gaps
        if {$rylo < $y0 || $rylo + [$master getHeight] > $y1} {
          incr k
          continue
        }
        set site_width [[$row getSite] getWidth]
        set origin [lindex [$row getOrigin] 0]
        foreach gap $gaps {
          lassign $gap a b
          set a [expr {max($a, $x0)}]
          set b [expr {min($b, $x1)}]
          set lo [expr {$origin + (($a - $origin + $site_width - 1) / $site_width) * $site_width}]
          set hi [expr {$origin + (($b - $tap_width - $origin) / $site_width) * $site_width}]
          if {$hi < $lo} {
            continue
          }
          set p [expr {$origin + (($centre - $origin) / $site_width) * $site_width}]
          set p [expr {min(max($p, $lo), $hi)}]
          set distance [expr {abs($p - $centre)}]
          if {$best eq "" || $distance < $best_distance} {
            set best [list $k $p]
            set best_distance $distance
          }
        }
        incr k
      }
      if {$best eq ""} {
        continue
      }
      lassign $best k p
      lassign [lindex $free $k] row rylo rxlo rxhi gaps
      set inst [odb::dbInst_create $block $master ${prefix}_$added]
      $inst setOrient [$row getOrient]
      $inst setLocation $p $rylo
      $inst setPlacementStatus FIRM
      set split {}
      foreach gap $gaps {
        lassign $gap a b
        if {$p >= $a && $p + $tap_width <= $b} {
          if {$p > $a} {
            lappend split [list $a $p]
          }
          if {$p + $tap_width < $b} {
            lappend split [list [expr {$p + $tap_width}] $b]
          }
        } else {
          lappend split $gap
        }
      }
      lset free $k [list $row $rylo $rxlo $rxhi $split]
      lappend placed [list $p $rylo]
      incr added
    }
    puts "window taps: pass $pass placed [llength $placed] taps in squares without one"
    if {[llength $placed] == 0} {
      break
    }
    set bad [check_tap_windows $size]
  }
  puts "window taps: $added taps placed square by square, $bad squares left"
  return $bad
}
