# =============================================================================
# pdn.tcl : power grid, macro grids and bump sites
# =============================================================================

source $::env(FLOW_DIR)/top/load.tcl
read_db $::env(TOP_BUILD)/2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Top grid
# -----------------------------------------------------------------------------

# M9 pairs repeat at 34.56 um, so each rail has a strap under every bump
# column. The analysis feeds each partition strap's current in at the
# strap's middle, so an M6 pair is centred on the partitions' middle row
# there, one strap 0.192 um to each side. M7, M8 and M9 are sized for 2.5%
# of drop with bumps over the whole die.
set bump_pitch 34.56
set lane_middle ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kkr_lane"} {
    set box [$inst getBBox]
    set lane_middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
}
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set m6_width   0.288
set m6_spacing 0.096
set m6_offset  [expr {fmod($lane_middle - $core_bottom - ($m6_width + $m6_spacing) / 2, 5.4)}]

define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4   -offset 0.3
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch 5.4 -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4   -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 2.0   -spacing 2.32  -pitch 8.64  -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 4.0   -spacing [expr {$bump_pitch / 2 - 4.0}] -pitch $bump_pitch -offset 8.0 -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M7 M8}

# Stock via arrays break the deck's V6 spacing and the GDS wire check at V8
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Macro grids
# -----------------------------------------------------------------------------

# Partitions: their M5 straps are the supply pins
define_pdn_grid -name lane_grid -macro -cells kkr_lane -voltage_domains CORE
add_pdn_connect -grid lane_grid -layers {M5 M6}

# History SRAMs: M4 rails inside, reached by M5 straps across each column
define_pdn_grid -name ram_grid -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo {1.0 0 1.0 0}
add_pdn_stripe -grid ram_grid -layer M5 -width 0.12 -spacing 0.6 -pitch 2.16 -offset 0.8
add_pdn_connect -grid ram_grid -layers {M4 M5}
add_pdn_connect -grid ram_grid -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

# -----------------------------------------------------------------------------
# Bump sites
# -----------------------------------------------------------------------------

# Bump rows over the SRAM rows and on at their pitch across the die, with
# one bump of each rail on every M9 pair. Each pad is fed at five points
# along its strap, since M9 spreads the current poorly.
set sram_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set box [$inst getBBox]
    lappend sram_rows [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
}
set sram_rows [lsort -real -unique $sram_rows]
set row_pitch [expr {[lindex $sram_rows 1] - [lindex $sram_rows 0]}]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set first_row [lindex $sram_rows 0]
while {$first_row - $row_pitch > 5.0} {
  set first_row [expr {$first_row - $row_pitch}]
}
set bump_rows {}
for {set y $first_row} {$y < $die_top - 5.0} {set y [expr {$y + $row_pitch}]} {
  lappend bump_rows $y
}

set bumps [open $::env(TOP_BUILD)/bumps.toml w]
puts $bumps "\[power\]"
foreach net {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      foreach y $bump_rows {
        foreach offset {-4.0 -2.0 0.0 2.0 4.0} {
          lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
        }
      }
    }
  }
  puts $bumps "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  puts "$net: [expr {[llength $points] / 5}] bumps on [llength $bump_rows] rows"
}
close $bumps

write_db $::env(TOP_BUILD)/2_pdn.odb
