# =============================================================================
# floorplan.tcl : kkr_lane outline, pins, taps and scan flops
# =============================================================================

source $::env(FLOW_DIR)/common/platform.tcl

set build_dir $::env(BUILD_DIR)
read_verilog $build_dir/1_synth.v
link_design kkr_lane
read_constraints $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Core sized from the synthesized cells at the starting utilization, with
# the 38 by 180 um proportion of the plan and rounded to sites and rows
set utilization 0.58
set aspect      [expr {180.0 / 38.0}]
set site_width  0.054
set row_height  0.27
set core_width  [expr {$site_width * round(sqrt($cell_area / $utilization / $aspect) / $site_width)}]
set core_height [expr {$row_height * round($core_width * $aspect / $row_height)}]

# Margins keep the M5 straps clear of the M5 pins on the die edge
set margin_x   [expr {4 * $site_width}]
set margin_y   $row_height
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "floorplan: cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

repair_tie_fanout [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Tracks from the platform's make_tracks.tcl, as offset and pitch
set track_offset(M3) 0.009
set track_pitch(M3)  0.036
set track_offset(M4) 0.012
set track_pitch(M4)  0.048
set track_offset(M5) 0.012
set track_pitch(M5)  0.048
set pin_length  0.2
set pin_size(M3) [list 0.018 $pin_length]
set pin_size(M4) [list $pin_length 0.024]
set pin_size(M5) [list 0.024 $pin_length]

proc on_track {layer value} {
  set offset $::track_offset($layer)
  set pitch  $::track_pitch($layer)
  return [expr {$offset + $pitch * round(($value - $offset) / $pitch)}]
}

proc bus_bits {name} {
  set bits {}
  set index 0
  while {[[ord::get_db_block] findBTerm "$name\[$index\]"] ne "NULL"} {
    lappend bits "$name\[$index\]"
    incr index
  }
  return $bits
}

# Pins are spread evenly between the corners and alternate M3 and M5. A
# location is the pin's centre, half a pin length inside the edge. An M5 pin
# under a supply strap would have no way out on M5, so it goes on M3.
set strap_centre [expr {$margin_x + 0.3}]
proc under_strap {x} {
  set offset [expr {fmod($x - $::strap_centre + 54.0, 5.4)}]
  return [expr {$offset < 0.79 || $offset > 5.09}]
}

proc place_vertical_pins {pins y first last} {
  set step [expr {($last - $first) / ([llength $pins] - 1)}]
  set slot 0
  foreach pin $pins {
    set layer [expr {$slot % 2 ? "M5" : "M3"}]
    set x [on_track $layer [expr {$first + $slot * $step}]]
    if {$layer eq "M5" && [under_strap $x]} {
      set layer M3
      set x [on_track M3 $x]
    }
    if {$pin ne ""} {
      place_pin -pin_name $pin -layer $layer -location [list $x $y] \
        -pin_size $::pin_size($layer) -force_to_die_boundary
    }
    incr slot
  }
}

set corner_gap 1.0

# North edge: converter lane in, field out, west to east in bit order. The
# lane_clk scan chain starts and ends here, beside its flops.
set north_pins [concat {scan_in[4]} lane_clk adc_valid [bus_bits adc_data] [bus_bits fld_data] {scan_out[4]}]
place_vertical_pins $north_pins [expr {$die_height - $pin_length / 2}] $corner_gap [expr {$die_width - $corner_gap}]

# South edge: core_clk at the middle with scan_clk beside it, since the top
# drives both from the partition's clock gate, the rest around them in
# this order
set core_scan_chains [lrange [bus_bits scan_in] 0 3]
set core_scan_outputs [lrange [bus_bits scan_out] 0 3]
set south_pins [concat core_rst rd_load [bus_bits rd_start] [bus_bits coef] \
  word_ok [bus_bits raw_data] [bus_bits wr_gray] lane_rst_n test_mode scan_en \
  $core_scan_chains $core_scan_outputs]
set middle [expr {[llength $south_pins] / 2}]
set south_pins [linsert $south_pins $middle "" "" ""]
place_vertical_pins $south_pins [expr {$pin_length / 2}] $corner_gap [expr {$die_width - $corner_gap}]
set clock_x [on_track M5 [expr {$die_width / 2}]]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x [expr {$pin_length / 2}]] \
  -pin_size $pin_size(M5) -force_to_die_boundary
place_pin -pin_name scan_clk -layer M3 -location [list [on_track M3 [expr {$clock_x + 0.144}]] [expr {$pin_length / 2}]] \
  -pin_size $pin_size(M3) -force_to_die_boundary

# West and east edges: overlap buses on M4 in the southern third. Both edges
# use one slot grid, so tail_old faces the east neighbour's west_tail and
# head_old faces the west neighbour's east_head at the same height.
set west_pins [concat [bus_bits west_tail] [bus_bits head_old] [bus_bits head_now]]
set east_pins [concat [bus_bits tail_old] [bus_bits east_head]]
set first [expr {$corner_gap}]
set step  [expr {($die_height / 3 - $first) / ([llength $west_pins] - 1)}]
foreach {edge_pins x} [list $west_pins [expr {$pin_length / 2}] $east_pins [expr {$die_width - $pin_length / 2}]] {
  set slot 0
  foreach pin $edge_pins {
    set y [on_track M4 [expr {$first + $slot * $step}]]
    place_pin -pin_name $pin -layer M4 -location [list $x $y] \
      -pin_size $pin_size(M4) -force_to_die_boundary
    incr slot
  }
}

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/scan_swap.tcl

write_db $build_dir/2_floorplan.odb
