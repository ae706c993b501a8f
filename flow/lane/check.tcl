# =============================================================================
# check.tcl : constraints, macros and supplies of a placed kkr_lane
# =============================================================================

source $::env(FLOW_DIR)/common/platform.tcl

read_db $::env(BUILD_DIR)/3_place_gp.odb
set block [ord::get_db_block]
set failures {}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

if {[catch {read_constraints $::env(SDC_FILE)} message]} {
  lappend failures $message
}

tee -variable setup_report {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
set warnings [regexp -all -inline -line {^Warning: .*$} $setup_report]
if {[llength $warnings] > 0} {
  lappend failures "check_setup: [join $warnings {; }]"
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  } elseif {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  } elseif {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

set supply_net(POWER)  VDD
set supply_net(GROUND) VSS
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $supply_net($type)} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on $supply_net($type)"
    }
  }
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

foreach failure [lrange $failures 0 49] {
  puts "FAIL: $failure"
}
if {[llength $failures] > 0} {
  puts "check: [llength $failures] failures with [file tail $::env(SDC_FILE)]"
  exit 1
}
puts "check: clean with [file tail $::env(SDC_FILE)]"
