# =============================================================================
# clock_report_bad.tcl : top database with buffers added ahead of one gate
# =============================================================================

read_db $::env(GOOD_DB)
set block [ord::get_db_block]

# Gate of partition 3, found by its instance name
set gate ""
foreach inst [$block getInsts] {
  if {[regexp {^u_clock\.u_gate_lane3\W} [string map {\\ {}} [$inst getName]]] && [$inst findITerm CLK] ne "NULL"} {
    set gate $inst
  }
}
if {$gate eq ""} {
  error "no clock gate of partition 3 in $::env(GOOD_DB)"
}

# Six buffers between the trunk and the gate's clock pin, placed on the gate.
# The built trunk is dont_touch, so the hold is released first.
set clock_pin [$gate findITerm CLK]
set net [$clock_pin getNet]
$net setDoNotTouch 0
$gate setDoNotTouch 0
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
lassign [$gate getLocation] x y
for {set index 0} {$index < 6} {incr index} {
  set buffer [odb::dbInst_create $block $master spoiled_trunk_buffer$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block spoiled_trunk_net$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set net $output
}
$clock_pin disconnect
$clock_pin connect $net

write_db $::env(BAD_DB)
