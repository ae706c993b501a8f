# =============================================================================
# eco.tcl : shift-mode hold, slew and clock-pin slew on the routed database
# =============================================================================

# Run R9's routed top failed sign-off on three small classes that the stages
# before this one do not see:
#   - hold in shift mode from the register port's inputs, -37.6 ps at SS
#     (35 endpoints), -18.4 ps at TT and -7.1 ps at FF. The shift-mode
#     stage repairs hold on global-route estimates, and the register port's
#     flops, at the end of the cfg_clk branch, are clocked 166 ps after the
#     mean arrival that the port budgets count from;
#   - two pins 2.8 ps over the 320 ps slew limit at SS, one of them a
#     buffer's input driven by a partition's output pin (run R10 still had
#     both, 3.1 and 2.7 ps over, after threshold swaps and a smaller buffer);
#   - four clock pins of the register port at 64.1 ps at TT, against the
#     60 ps that sign-off allows for clock pins at the typical corner.
# Clock slew first, since its buffers move clock arrivals, then hold.
# Each class is repaired here on the extracted wires of the routed
# database, and the touched nets are routed again.

set ::env(CORNERS) "SS TT FF"
source $::env(FLOW_DIR)/common/platform.tcl
suppress_message STA 1111
read_lef $::env(LANE_VIEWS)/kkr_lane.lef
foreach corner {SS TT FF} {
  read_liberty -corner $corner $::env(LANE_VIEWS)/kkr_lane_[string tolower $corner].lib
}
read_db $::env(TOP_BUILD)/5_3_repair.odb
# The route repair swapped threshold voltages only, so the wires of the
# extraction after detailed routing still hold
foreach corner {SS TT FF} {
  read_spef -corner $corner $::env(TOP_BUILD)/5_2_route.spef
}
set ::clock_tree_built 1
read_constraints $::env(TOP_SHIFT_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/common/vt_swap.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set touched_nets [dict create]
set resized_insts {}
proc touch_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL"} {
    dict set ::touched_nets $name $net
  }
}

# The layers and reserves of the global route stage
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2    0.25
set_global_routing_layer_adjustment M3    0.20
set_global_routing_layer_adjustment M4-M5 0.10
set_global_routing_layer_adjustment M6-M7 0.00
global_route -start_incremental

# -----------------------------------------------------------------------------
# Trunk trims
# -----------------------------------------------------------------------------

# The trim buffers that eco_func_hold.tcl judged on the extracted wires
# (trunk_correct.tcl) are removed or added first, as it listed them
source $::env(FLOW_DIR)/top/trunk_correct.tcl
set trunk_list [open $::env(TOP_BUILD)/5_4_eco_trunk.txt]
set trunk_edits [split [string trim [read $trunk_list]] "\n"]
close $trunk_list
set trunk_added {}
foreach edit $trunk_edits {
  foreach name [trunk_apply_one $edit] {
    touch_net $name
  }
  if {[lindex $edit 0] eq "add"} {
    lappend trunk_added [lindex $edit 2]
  }
  puts "eco trunk: $edit"
}
puts "eco: trunk trim edits: [llength $trunk_edits]"

# Cells that exist now stay where they are; only new cells are legalized
set old_insts {}
set old_names [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $trunk_added [$inst getName]] >= 0} {
    continue
  }
  dict set old_names [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend old_insts $inst
  }
}

# -----------------------------------------------------------------------------
# Clock-pin slew
# -----------------------------------------------------------------------------

# Sign-off allows 60 ps at a clock pin at the typical corner. The four pins
# of run R9 (64.1 ps) sit at the far end of a leaf wire with 20 ps of wire
# delay, so a faster driver would not help: the far pins of each such leaf
# get a buffer of their own beside them. The pins are judged by their worst
# slew over the three corners against 58 ps, which is stricter than
# sign-off's check at the typical corner alone.
set clock_limit 58
set far_pins [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $clock_limit} {
    continue
  }
  dict lappend far_pins [get_full_name [get_nets -of_objects $pin]] $pin
  puts "eco: clock pin [get_full_name $pin] at [format %.1f $slew] ps"
}
set clock_index 0
set eco_clocked [dict create]
dict for {net pins} $far_pins {
  foreach pin $pins {
    dict set eco_clocked [get_full_name [get_cells -of_objects $pin]] 1
  }
  set xs 0.0
  set ys 0.0
  foreach pin $pins {
    set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
    set xs [expr {$xs + [lindex $location 0]}]
    set ys [expr {$ys + [lindex $location 1]}]
  }
  set n [llength $pins]
  insert_buffer -load_pins $pins -buffer_cell BUFx4f_ASAP7_75t_L \
    -location [list [expr {$xs / $n / $dbu}] [expr {$ys / $n / $dbu}]] \
    -buffer_name eco_clock_$clock_index -net_name eco_clock_${clock_index}_net
  touch_net $net
  incr clock_index
}
puts "eco: clock buffers inserted: $clock_index"

# -----------------------------------------------------------------------------
# Hold in shift mode
# -----------------------------------------------------------------------------

# One BUFx2 (about 35 ps at SS) ahead of each register input under the
# margin, a round at a time, until none is left. The new nets have no
# extracted wires, so the margin covers them: run R10 used 15 ps, and its
# extracted shift hold came out at +0.4 ps. Run R11 tried 20 ps: 853
# buffers (652 in the first round, against 104 at 15 ps), and the router
# then stopped on a pin without access (DRT-1231), so it is 15 ps again.
# Functional mode comes first, from the list that eco_func_hold.tcl wrote
# (paths from the partitions get 35 ps there, since flat timing reads their
# hold 20 ps worse than the partition's fast view does), then shift mode,
# this session's own, in rounds.
proc hold_buffer {name} {
  set pin [get_pins $name]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set net [get_full_name [get_nets -of_objects $pin]]
  insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R \
    -location [list [expr {[lindex [$inst getLocation] 0] / double($::dbu)}] \
                    [expr {[lindex [$inst getLocation] 1] / double($::dbu)}]] \
    -buffer_name eco_hold_$::hold_index -net_name eco_hold_${::hold_index}_net
  touch_net $net
  touch_net eco_hold_${::hold_index}_net
  incr ::hold_index
}
set hold_margin 15
# The clock buffers above drive new nets without extracted wires, so this
# session times their registers' capture clock early. In run R13 the buffer
# ahead of u_reg_port.reg_rdata[0] read 48.5 ps once routed, and four of its
# registers missed shift hold by 6.4 to 9.8 ps after rounds that had left
# them at 15 ps or more. Their inputs get 30 ps more.
set clocked_extra 30
set hold_index 0
set func_list [open $::env(TOP_BUILD)/5_4_eco_func_hold.txt]
set func_pins [split [string trim [read $func_list]] "\n"]
close $func_list
foreach name $func_pins {
  hold_buffer $name
}
puts "eco: functional hold, [llength $func_pins] register inputs buffered"
for {set round 0} {$round < 4} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max [expr {$hold_margin + $clocked_extra}]]
  set pins {}
  foreach end $ends {
    set pin [get_property [lindex [get_property $end points] end] pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set margin $hold_margin
    if {[dict exists $eco_clocked [get_full_name [get_cells -of_objects $pin]]]} {
      set margin [expr {$hold_margin + $clocked_extra}]
    }
    if {[get_property $end slack] >= $margin} {
      continue
    }
    lappend pins [get_full_name $pin]
  }
  set pins [lsort -unique $pins]
  if {[llength $pins] == 0} {
    break
  }
  foreach name $pins {
    hold_buffer $name
  }
  puts "eco: shift hold round $round, [llength $pins] register inputs under $hold_margin ps ([expr {$hold_margin + $clocked_extra}] behind this stage's clock buffers), buffered"
}
puts "eco: hold buffers inserted: $hold_index"

# -----------------------------------------------------------------------------
# Slew
# -----------------------------------------------------------------------------

# Data pins against the cells' 320 ps less 10 ps, at every corner: the
# flow's extraction read the two pins of run R9 up to 5 ps lower than
# sign-off's did
set_max_transition 310 [current_design]
swap_slew_drivers

# A pin still over the limit is driven by a cell without a faster flavour,
# or by a partition's output pin, whose own driver the top cannot change.
# Run R10 left two: wrap_west_tail_q[0]/SI (323.1 ps), 72 um of wire from
# a history register's QN, and wire4350/A (322.7 ps), a buffer 121 um of
# wire away from u_lane0's head_now[12] pin. Making wire4350 smaller did
# not help, since the wire is most of the load. Each such pin gets a buffer
# of its own, so that the driver and the buffer each drive part of the
# wire. Run R14 put that buffer beside the driver, a BUFx10 190 um from
# u_lane_status.lane_gate_enable[0], the enable register beside partition
# 0's gate: the weaker BUFx4f then drove the whole wire (47 fF), and the
# pin read 380 ps and missed setup by 31 ps after the ECO. On a signal net
# the buffer now stands halfway between the driver and the pin, where each
# of the two drives half of the wire, once the pin is more than 40 um from
# its driver. On a clock net it stays beside the driver: run R15 put the
# buffer of top_north_tree_clk (205 um from top_north_driver to the tree's
# first buffer) halfway, which brought the top_north tree 13 ps earlier
# after the hold rounds above had been judged on the old arrival, and
# functional hold at FF fell from +1.8 to -10.8 ps (82 endpoints under
# 3 ps, u_err_input.e1_radial).
set slew_index 0
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "input"} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    puts "eco: $name is still over the slew limit and its net has no single driver"
    continue
  }
  # The driver pin's own place: a partition's pin or a cell's output
  set dbnet [sta::sta_to_db_net $net]
  set location ""
  foreach iterm [$dbnet getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [$iterm getBBox]
      set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                         [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  if {$location eq ""} {
    puts "eco: $name is still over the slew limit and its driver has no place"
    continue
  }
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set load [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set reach [expr {abs([lindex $load 0] - [lindex $location 0]) + abs([lindex $load 1] - [lindex $location 1])}]
  if {$reach > 40.0 && [$dbnet getSigType] ne "CLOCK"} {
    set location [list [expr {([lindex $load 0] + [lindex $location 0]) / 2}] \
                       [expr {([lindex $load 1] + [lindex $location 1]) / 2}]]
  }
  insert_buffer -load_pins $pin -buffer_cell BUFx4f_ASAP7_75t_L -location $location \
    -buffer_name eco_slew_$slew_index -net_name eco_slew_${slew_index}_net
  touch_net [get_full_name $net]
  touch_net eco_slew_${slew_index}_net
  puts [format "eco: eco_slew_%d at (%.1f, %.1f) um, %.1f um from the pin's driver %s, for the slew at %s" \
    $slew_index {*}$location $reach [get_full_name $driver] $name]
  incr slew_index
}
puts "eco: slew buffers inserted: $slew_index"

# -----------------------------------------------------------------------------
# Legalize the new cells and route the touched nets again
# -----------------------------------------------------------------------------

# New cells stay out of the north pin band: the strip above the partitions,
# where the ports meet the partitions' pins, and the top rows of the spine
# and channels below it. Run R19's ECO put one hold buffer in the top row
# at (169.6, 228.7) um, under the fld_data and err_data pins, and its route
# then kept 337 markers there (61 of them on that buffer's net) and did not
# converge. A hard placement blockage over the band holds the legalizer off
# it for this one legalization; the cells already there stay.
set lanes_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kkr_lane"} {
    set lanes_top [expr {max($lanes_top, [[$inst getBBox] yMax])}]
  }
}
set die [$block getDieArea]
set band_bottom [expr {$lanes_top - round(4.32 * $dbu)}]
set band [odb::dbBlockage_create $block [$die xMin] $band_bottom [$die xMax] [$die yMax]]
foreach inst $old_insts {
  if {[lsearch -exact $::resized_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $old_insts {
  $inst setPlacementStatus PLACED
}
odb::dbBlockage_destroy $band
set in_band 0
foreach inst [$block getInsts] {
  if {[dict exists $old_names [$inst getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[[$inst getBBox] yMax] > $band_bottom} {
    puts "eco: [$inst getName] stands in the north pin band"
    incr in_band
  }
}
puts [format "eco: new cells in the north pin band (above %.2f um): %d" [expr {$band_bottom / double($dbu)}] $in_band]
if {$in_band > 0} {
  error "$in_band new cells stand in the north pin band"
}
check_placement -verbose
global_connect

dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched_nets] nets routed again"
global_route -end_incremental

# The router stopped twice with DRT-1231, a pin without an access point, in
# its second or third pass (run R11: u_coef.coef_broadcast[503]/SI, whose
# input had a new hold buffer). No new cell stands within 2 um of that
# flop, so the placement around it is run R10's. A register pin that
# insert_buffer moves to a new net may keep no access point of its own,
# so pin access is computed again for every pin before routing. Should
# the router still stop on a pin, that pin's net loses its wires and the
# router runs again, with the wires of the nets around the pin's register
# destroyed too, as the sign-off command's notes on closure describe for
# ASAP7; the pin's name is read from this stage's log, as the router prints
# it, with the database's escapes.
set log_name $::env(TOP_BUILD)/5_4_eco.log
set cleared {}
for {set attempt 0} {$attempt < 6} {incr attempt} {
  pin_access -verbose 1
  set code [catch {
    detailed_route \
      -output_drc $::env(TOP_BUILD)/5_4_eco_drc.rpt \
      -droute_end_iter 64 \
      -verbose 1
  } message]
  if {$code == 0} {
    break
  }
  flush stdout
  set pins {}
  if {[file readable $log_name]} {
    set stream [open $log_name]
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
    close $stream
  }
  set new_nets 0
  foreach {- name} $pins {
    if {[lsearch -exact $cleared $name] >= 0} {
      continue
    }
    lappend cleared $name
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $name]]
    }
    if {$iterm eq "NULL"} {
      puts "eco: DRT-1231 on $name, which the database does not name"
      continue
    }
    # The pin's own net and the signal nets of every cell within 2 um of
    # its register lose their wires, so that the router finds the pin's
    # surroundings free (a third start stopped on the same pin with only
    # its own net cleared)
    set box [[$iterm getInst] getBBox]
    set reach [expr {2 * $dbu}]
    set nets [list [$iterm getNet]]
    foreach inst [$block getInsts] {
      set near [$inst getBBox]
      if {[$near xMax] < [$box xMin] - $reach || [$near xMin] > [$box xMax] + $reach || \
          [$near yMax] < [$box yMin] - $reach || [$near yMin] > [$box yMax] + $reach} {
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          lappend nets $net
        }
      }
    }
    set destroyed 0
    foreach net [lsort -unique $nets] {
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    incr new_nets
    puts "eco: DRT-1231 on $name, the wires of $destroyed nets at its register destroyed"
  }
  if {$new_nets == 0} {
    error "detailed route failed and no new pin without access point was found: $message"
  }
}
if {$code != 0} {
  error "detailed route still fails after $attempt attempts: $message"
}
set drc_file [open $::env(TOP_BUILD)/5_4_eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $drc_file]]
close $drc_file
puts "eco: detailed route left $markers markers"
if {$markers > 0} {
  write_db $::env(TOP_BUILD)/5_4_eco_markers.odb
  error "the ECO route left $markers markers in $::env(TOP_BUILD)/5_4_eco_drc.rpt"
}

# -----------------------------------------------------------------------------
# Timing after the ECO, on the old extraction and the new nets' estimates
# -----------------------------------------------------------------------------

report_worst_slack -min
report_check_types -max_slew -violators
write_db $::env(TOP_BUILD)/5_4_eco.odb
