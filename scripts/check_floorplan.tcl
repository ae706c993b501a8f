# =============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# =============================================================================

set failures 0

proc check {ok item detail} {
  global failures
  if {$ok} {
    puts [format "  pass  %-34s %s" $item $detail]
  } else {
    puts [format "  FAIL  %-34s %s" $item $detail]
    incr failures
  }
}

proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc microns {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

proc box_um {block box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $block $value}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Standard cells placed by the flow, without taps, endcaps and fill
proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
      continue
    }
    set area [expr {$area + [microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
  }
  return $area
}

proc box_area {box} {
  lassign $box x0 y0 x1 y1
  return [expr {($x1 - $x0) * ($y1 - $y0)}]
}

# Side of the die that a pin lies on, from its shape
proc pin_side {block bterm} {
  lassign [box_um $block [$bterm getBBox]] x0 y0 x1 y1
  lassign [box_um $block [$block getDieArea]] dx0 dy0 dx1 dy1
  if {$y1 >= $dy1 - 0.001} { return north }
  if {$y0 <= $dy0 + 0.001} { return south }
  if {$x0 <= $dx0 + 0.001} { return west }
  if {$x1 >= $dx1 - 0.001} { return east }
  return inside
}

proc pin_layer {bterm} {
  set layers {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

# Side and layer rules for a group of ports
proc check_pins {block label pattern sides layers} {
  set bad {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [plain [$bterm getName]]]} {
      continue
    }
    incr count
    set side [pin_side $block $bterm]
    set layer [pin_layer $bterm]
    if {$side ni $sides || [llength $layer] != 1 || $layer ni $layers} {
      lappend bad "[plain [$bterm getName]] ($side, $layer)"
    }
  }
  check [expr {$count > 0 && [llength $bad] == 0}] "pins $label" \
    "$count on [join $sides /], [join $layers /] [lrange $bad 0 3]"
}

# Clock source of a flop: the port or clock mux found by walking back
# through buffers, inverters and clock gates
proc clock_source {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [plain [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return undriven
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return [plain [$driver getName]]
    }
  }
  return undriven
}

# The scan flop or port fed by a net, through repair buffers
proc chain_next {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set loads [concat $loads [chain_next [[$inst findITerm Y] getNet]]]
    } elseif {[regexp {^SDF[HL]} $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $inst
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend loads $bterm
    }
  }
  return $loads
}

# Every chain from scan_in[i], as index, length, clock sources and end point
proc trace_chains {block} {
  set chains {}
  for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set sources {}
    set end ""
    while {$length <= 5000} {
      set loads [chain_next $net]
      if {[llength $loads] != 1} {
        set end "fans out to [llength $loads]"
        break
      }
      set load [lindex $loads 0]
      if {[string match *dbBTerm* $load]} {
        set end [plain [$load getName]]
        break
      }
      if {[string match *dbITerm* $load]} {
        set end "[plain [[$load getInst] getName]]/[plain [[$load getMTerm] getName]]"
        break
      }
      incr length
      lappend sources [clock_source $load]
      set net [[$load findITerm QN] getNet]
      if {$net eq "NULL"} {
        set end "open QN"
        break
      }
    }
    lappend chains [list $index $length [lsort -unique $sources] $end]
  }
  return $chains
}

proc scan_flop_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]} [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Chains: at most 1,000 flops, one clock source, ending on their own scan_out
proc check_chains {block chains own_chains} {
  set total 0
  foreach chain $chains {
    lassign $chain index length sources end
    if {$index ni $own_chains} {
      continue
    }
    set total [expr {$total + $length}]
    check [expr {$length > 0 && $length <= 1000 && [llength $sources] == 1 && $end eq "scan_out\[$index\]"}] \
      "scan chain $index" "$length flops, clock [join $sources {, }], ends at $end"
  }
  set flops [scan_flop_count $block]
  check [expr {$total == $flops}] "scan flops on chains" "$total of $flops"
}

proc check_orientation {block} {
  set bad {}
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr count
    if {[$inst getOrient] ni {R0 MY}} {
      lappend bad "[plain [$inst getName]] [$inst getOrient]"
    }
  }
  check [expr {[llength $bad] == 0}] "macro orientation N or MY" "$count macros [lrange $bad 0 3]"
}

# No row within a halo of a macro, and a tap in every row. Beside a macro the
# halo leaves room for the SRAMs' M4 pin access. Above and below, the pins are
# reached on M3 and M5 straight from the ports, and two rows keep the cells'
# rails clear of the macro edge.
proc check_rows {block halo_x halo_y} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [box_um $block [$inst getBBox]]
    }
  }
  set close 0
  foreach row [$block getRows] {
    lassign [box_um $block [$row getBBox]] rx0 ry0 rx1 ry1
    foreach macro $macros {
      lassign $macro mx0 my0 mx1 my1
      if {$rx0 < $mx1 + $halo_x && $rx1 > $mx0 - $halo_x && $ry0 < $my1 + $halo_y && $ry1 > $my0 - $halo_y} {
        incr close
      }
    }
  }
  check [expr {$close == 0}] "rows keep [format %.1f $halo_x] um beside and [format %.2f $halo_y] um above macros" "$close rows too close"

  set taps [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} {
      lassign [$inst getLocation] x y
      dict lappend taps $y $x
    }
  }
  set bare 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    if {[dict exists $taps [$box yMin]]} {
      foreach x [dict get $taps [$box yMin]] {
        if {$x >= [$box xMin] && $x < [$box xMax]} {
          set found 1
          break
        }
      }
    }
    if {!$found} {
      incr bare
    }
  }
  check [expr {$bare == 0}] "every row has a tap" "[llength [$block getRows]] rows, $bare without"
}

proc routing_layer {block} {
  set tech [[$block getDataBase] getTech]
  foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] == [$block getMaxRoutingLayer]} {
      return [$layer getName]
    }
  }
  return none
}

# =============================================================================
# Top level
# =============================================================================

if {[info exists ::env(CHECK_TOP_DB)]} {
  set top [open_block $::env(CHECK_TOP_DB)]
  puts "detmold_kkr: $::env(CHECK_TOP_DB)"

  set lanes [dict create]
  set rams {}
  foreach inst [$top getInsts] {
    switch [[$inst getMaster] getName] {
      kkr_lane {
        set lane_master [$inst getMaster]
        set net [[$inst findITerm adc_valid] getNet]
        for {set depth 0} {[llength [$net getBTerms]] == 0 && $depth < 4} {incr depth} {
          foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
              set net [[[$iterm getInst] findITerm A] getNet]
            }
          }
        }
        set bterm [lindex [$net getBTerms] 0]
        regexp {\[(\d+)\]} [$bterm getName] -> lane
        dict set lanes $lane [box_um $top [$inst getBBox]]
      }
      fakeregfile_128x64 {
        lappend rams [box_um $top [$inst getBBox]]
      }
    }
  }
  check [expr {[dict size $lanes] == 8 && [llength $rams] == 12}] "partitions and SRAMs" \
    "[dict size $lanes] and [llength $rams]"

  # Partitions west to east in lane order. The gap that holds the SRAMs is the spine.
  lassign [box_um $top [$top getDieArea]] die_x0 die_y0 die_x1 die_y1
  set lane_area 0.0
  set plain_area 0.0
  set channels {}
  set spine {}
  for {set lane 0} {$lane < 8} {incr lane} {
    lassign [dict get $lanes $lane] x0 y0 x1 y1
    set lane_area [expr {$lane_area + [box_area [dict get $lanes $lane]]}]
    if {$lane == 7} {
      break
    }
    set next [lindex [dict get $lanes [expr {$lane + 1}]] 0]
    set holds_rams 0
    foreach ram $rams {
      if {[lindex $ram 0] >= $x1 && [lindex $ram 2] <= $next} {
        incr holds_rams
      }
    }
    if {$holds_rams > 0} {
      set spine [list $x1 $next $holds_rams]
    } else {
      lappend channels [format %.3f [expr {$next - $x1}]]
      set plain_area [expr {$plain_area + ($next - $x1) * ($y1 - $y0)}]
    }
  }
  set in_order 1
  for {set lane 1} {$lane < 8} {incr lane} {
    if {[lindex [dict get $lanes $lane] 0] <= [lindex [dict get $lanes [expr {$lane - 1}]] 0]} {
      set in_order 0
    }
  }
  check $in_order "partitions in lane order" "west to east"
  check [expr {[llength $channels] == 6 && [tcl::mathfunc::max {*}$channels] <= 12.0}] \
    "channels at most 12 um" "[join $channels { }] um"
  check [expr {[llength $spine] == 3 && [lindex $spine 2] == 12}] "SRAMs in the spine" \
    "[lindex $spine 2] SRAMs, [format %.3f [expr {[lindex $spine 1] - [lindex $spine 0]}]] um wide"
  set west_gap [expr {[lindex [dict get $lanes 0] 0] - $die_x0}]
  set east_gap [expr {$die_x1 - [lindex [dict get $lanes 7] 2]}]
  check [expr {$west_gap >= 6.0 && $east_gap >= 6.0}] "end gaps at least 6 um" \
    [format "%.3f and %.3f um" $west_gap $east_gap]

  # Utilization: cells and SRAMs over the core less partitions and channels.
  # The floorplan sizes it to 52% from the synthesized cells. Taps are left
  # out, and repair may add up to 10 points before the clock tree.
  set core [box_um $top [$top getCoreArea]]
  set usable [expr {[box_area $core] - $lane_area - $plain_area}]
  set ram_area 0.0
  foreach ram $rams {
    set ram_area [expr {$ram_area + [box_area $ram]}]
  }
  set top_util [expr {100.0 * ([cell_area $top] + $ram_area) / $usable}]
  check [expr {$top_util >= 50.0 && $top_util <= 62.0}] "top utilization 52%" [format "%.1f %%" $top_util]

  check_orientation $top
  check_rows $top 1.0 0.5

  # Pins
  check_pins $top "converter lanes"  {adc_*}      {north} {M5 M7}
  check_pins $top "lane clocks"      {lane_clk*}  {north} {M5 M7}
  check_pins $top "field output"     {fld_*}      {north} {M5 M7}
  check_pins $top "error return"     {err_*}      {north} {M5 M7}
  check_pins $top "register port"    {reg_*}      {west}  {M4 M6}
  check_pins $top "cfg clock"        {cfg_clk}    {west}  {M4 M6}
  check_pins $top "core clock"       {core_clk}   {south} {M5 M7}
  check_pins $top "scan control"     {scan_[ce]*} {south} {M5 M7}

  # Each partition's lane-chain ports sit above it, every other chain's below
  set bad {}
  set count 0
  foreach bterm [$top getBTerms] {
    if {![regexp {^scan_(in|out)\[(\d+)\]$} [plain [$bterm getName]] -> direction index]} {
      continue
    }
    incr count
    set side [expr {$index < 40 && $index % 5 == 4 ? "north" : "south"}]
    if {[pin_side $top $bterm] ne $side || [pin_layer $bterm] ni {M5 M7}} {
      lappend bad "[plain [$bterm getName]] ([pin_side $top $bterm], [pin_layer $bterm])"
    }
  }
  check [expr {$count > 0 && [llength $bad] == 0}] "pins scan chains" \
    "$count, lane chains north, the others south [lrange $bad 0 3]"
  check_pins $top "test mode"        {test_mode}  {south} {M5 M7}
  check_pins $top "resets"           {*_rst_n}    {south} {M5 M7}

  # Lane pins above their own partition, error pins above the spine
  set misplaced {}
  foreach bterm [$top getBTerms] {
    set name [plain [$bterm getName]]
    lassign [box_um $top [$bterm getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    if {[regexp {^adc_data\[(\d+)\]$} $name -> bit]} {
      set lane [expr {$bit / 48}]
    } elseif {[regexp {^fld_data\[(\d+)\]$} $name -> bit]} {
      set lane [expr {$bit / 128}]
    } elseif {[regexp {^(adc_valid|lane_clk)\[(\d+)\]$} $name -> base lane]} {
    } elseif {[string match err_* $name]} {
      if {$x < [lindex $spine 0] || $x > [lindex $spine 1]} {
        lappend misplaced $name
      }
      continue
    } else {
      continue
    }
    lassign [dict get $lanes $lane] lx0 ly0 lx1 ly1
    if {$x < $lx0 || $x > $lx1} {
      lappend misplaced $name
    }
  }
  check [expr {[llength $misplaced] == 0}] "north pins over their partition" [lrange $misplaced 0 3]

  set core_clk [$top findBTerm core_clk]
  lassign [box_um $top [$core_clk getBBox]] x0 y0 x1 y1
  check [expr {abs(($x0 + $x1) / 2 - ($die_x0 + $die_x1) / 2) <= 5.0}] "core_clk at mid-south" \
    [format "x %.3f um of %.3f" [expr {($x0 + $x1) / 2}] $die_x1]

  # Routing layers: signals up to M7, M8 and M9 for supplies only
  check [expr {[routing_layer $top] eq "M7"}] "top routing layers" "up to [routing_layer $top]"
  set high_signal {}
  foreach net [$top getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[lsearch -regexp [pin_layer $bterm] {^M[89]$}] >= 0} {
        lappend high_signal [plain [$net getName]]
      }
    }
  }
  set mesh {}
  foreach net {VDD VSS} {
    foreach swire [[$top findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          lappend mesh [[$wire getTechLayer] getName]
        }
      }
    }
  }
  set mesh [lsort -unique $mesh]
  check [expr {[llength $high_signal] == 0 && "M8" in $mesh && "M9" in $mesh}] "M8 and M9 power only" \
    "supply layers [join $mesh { }] [lrange $high_signal 0 3]"

  # Partition abstract
  set lane_layers {}
  foreach mterm [$lane_master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend lane_layers [[$box getTechLayer] getName]
      }
    }
  }
  set lane_layers [lsort -unique $lane_layers]
  check [expr {[lsearch -regexp $lane_layers {^M[6-9]$}] < 0}] "partition abstract up to M5" [join $lane_layers { }]

  # Scan: 40 chains pass through to the partitions, the rest are the top's own
  set chains [trace_chains $top]
  set own {}
  set pass_ok 1
  foreach chain $chains {
    lassign $chain index length sources end
    if {$index < 40} {
      set lane [expr {$index / 5}]
      if {$length != 0 || ![string match "*u_lane${lane}/scan_in\\\[[expr {$index % 5}]\\\]" $end]} {
        set pass_ok 0
      }
    } else {
      lappend own $index
    }
  }
  check [expr {[llength $chains] == 45}] "scan chain count" "[llength $chains] scan_in bits"
  check $pass_ok "partition chains pass through" "scan_in 0 to 39"
  check_chains $top $chains $own

  # Bump sites: both rails at 35 um or less. Steps under 5 um are the feed
  # points of one pad.
  set bump_file [file join [file dirname $::env(CHECK_TOP_DB)] bumps.toml]
  if {[file exists $bump_file]} {
    set handle [open $bump_file]
    set text [read $handle]
    close $handle
    foreach net {VDD VSS} {
      regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $text -> body
      set xs {}
      set ys {}
      foreach {- x y} [regexp -all -inline {\["M9", ([\d.]+), ([\d.]+)\]} $body] {
        lappend xs $x
        lappend ys $y
      }
      set pitch 0.0
      foreach values [list [lsort -real -unique $xs] [lsort -real -unique $ys]] {
        for {set index 1} {$index < [llength $values]} {incr index} {
          set step [expr {[lindex $values $index] - [lindex $values [expr {$index - 1}]]}]
          if {$step > 5.0} {
            set pitch [expr {max($pitch, $step)}]
          }
        }
      }
      check [expr {[llength $xs] > 0 && $pitch <= 35.0}] "$net bumps at 35 um or less" \
        [format "%d points, widest step %.2f um" [llength $xs] $pitch]
    }
  } else {
    check 0 "bump sites" "$bump_file missing"
  }
}

# =============================================================================
# Partition
# =============================================================================

if {[info exists ::env(CHECK_LANE_DB)]} {
  set lane [open_block $::env(CHECK_LANE_DB)]
  puts "kkr_lane: $::env(CHECK_LANE_DB)"

  set core [box_um $lane [$lane getCoreArea]]
  # Sized to 58% from the synthesized cells, with the same allowance for repair
  set lane_util [expr {100.0 * [cell_area $lane] / [box_area $core]}]
  check [expr {$lane_util >= 56.0 && $lane_util <= 68.0}] "partition utilization 58%" [format "%.1f %%" $lane_util]
  check [expr {[routing_layer $lane] eq "M5"}] "partition routing layers" "up to [routing_layer $lane]"

  check_pins $lane "converter lane"   {adc_*}      {north} {M3 M5}
  check_pins $lane "lane clock"       {lane_clk}   {north} {M3 M5}
  check_pins $lane "field output"     {fld_data*}  {north} {M3 M5}
  check_pins $lane "core side"        {coef*}      {south} {M3 M5}
  check_pins $lane "core clock"       {core_clk}   {south} {M3 M5}
  check_pins $lane "scan core chains" {scan_*\[[0-3]\]} {south} {M3 M5}
  check_pins $lane "scan control"     {scan_[ce]*} {south} {M3 M5}
  check_pins $lane "scan lane chain"  {scan_*\[4\]} {north} {M3 M5}
  check_pins $lane "west overlap"     {west_tail*} {west}  {M4}
  check_pins $lane "west overlap out" {head_*}     {west}  {M4}
  check_pins $lane "east overlap"     {east_head*} {east}  {M4}
  check_pins $lane "east overlap out" {tail_old*}  {east}  {M4}

  set lane_chains [trace_chains $lane]
  check [expr {[llength $lane_chains] == 5}] "partition scan chain count" "[llength $lane_chains] scan_in bits"
  check_chains $lane $lane_chains {0 1 2 3 4}
}

puts ""
if {$failures > 0} {
  puts "check_floorplan: $failures FAILED"
  exit 1
}
puts "check_floorplan: all passed"
