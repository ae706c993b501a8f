# =============================================================================
# pin_report_bad.tcl : top database with one pin moved off the north edge
# =============================================================================

read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set bterm [$block findBTerm fld_valid]
if {$bterm eq "NULL"} {
  error "no port fld_valid in $::env(GOOD_DB)"
}
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
odb::dbBPin_destroy $bpin
# 10 um inside the die, same size and layer
set inset [expr {10 * [$block getDbUnitsPerMicron]}]
set moved [odb::dbBPin_create $bterm]
odb::dbBox_create $moved $layer $x0 [expr {$y0 - $inset}] $x1 [expr {$y1 - $inset}]
$moved setPlacementStatus PLACED
write_db $::env(BAD_DB)
