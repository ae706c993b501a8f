# =============================================================================
# floorplan_bad.tcl : partition database spoiled for the floorplan check
# =============================================================================

read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Overlap pin moved onto the north edge
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
place_pin -pin_name {west_tail[0]} -layer M5 -location [list 10 $die_top] \
  -pin_size {0.024 0.2} -force_to_die_boundary

# Signal routing allowed up to M7
set_routing_layers -signal M2-M7

# First lane_clk flop of chain 4 moved to the head of core chain 0
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      return [scan_load [[$inst findITerm Y] getNet]]
    }
  }
}

set core_head [scan_load [[$block findBTerm {scan_in[0]}] getNet]]
set lane_head [scan_load [[$block findBTerm {scan_in[4]}] getNet]]
set lane_flop [$lane_head getInst]
set lane_next [scan_load [[$lane_flop findITerm QN] getNet]]
set core_in [$core_head getNet]
set lane_in [$lane_head getNet]

$lane_next disconnect
$lane_next connect $lane_in
$lane_head disconnect
$lane_head connect $core_in
$core_head disconnect
$core_head connect [[$lane_flop findITerm QN] getNet]

write_db $::env(BAD_DB)
