# =============================================================================
# route.tcl : detailed route of the patched nets
# =============================================================================

source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(TOP_BUILD)/5_1_patch.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The router stops on a pin without an access point (DRT-1231), as the
# release's own ECO stage saw. That pin's net and the signal nets of the
# cells within 2 um of its register then lose their wires, and the router
# runs again.
set_routing_layers -signal M2-M7 -clock M4-M7
set log_name $::env(TOP_BUILD)/5_2_route.log
set cleared {}
for {set attempt 0} {$attempt < 6} {incr attempt} {
  pin_access -verbose 1
  set code [catch {
    detailed_route \
      -output_drc $::env(TOP_BUILD)/5_2_route_drc.rpt \
      -droute_end_iter 64 \
      -verbose 1
  } message]
  if {$code == 0} {
    break
  }
  flush stdout
  set stream [open $log_name]
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
  close $stream
  set new_pins 0
  foreach {- name} $pins {
    if {$name in $cleared} {
      continue
    }
    lappend cleared $name
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $name]]
    }
    if {$iterm eq "NULL"} {
      error "route: DRT-1231 on $name, which the database does not name"
    }
    set box [[$iterm getInst] getBBox]
    set reach [expr {2 * $dbu}]
    set nets [list [$iterm getNet]]
    foreach inst [$block getInsts] {
      set near [$inst getBBox]
      if {[$near xMax] < [$box xMin] - $reach || [$near xMin] > [$box xMax] + $reach || \
          [$near yMax] < [$box yMin] - $reach || [$near yMin] > [$box yMax] + $reach || \
          [[$inst getMaster] isBlock]} {
        continue
      }
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          lappend nets $net
        }
      }
    }
    foreach net [lsort -unique $nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    incr new_pins
    puts "route: DRT-1231 on $name, the wires around its register destroyed"
  }
  if {$new_pins == 0} {
    error "detailed route failed and no new pin without access point was found: $message"
  }
}
if {$code != 0} {
  error "detailed route still fails after $attempt attempts: $message"
}

# Markers left by the router stop the flow
set drc_file [open $::env(TOP_BUILD)/5_2_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $drc_file]]
close $drc_file
puts "route: $markers markers left"
check_antennas -report_file $::env(TOP_BUILD)/5_2_route_antenna.rpt
if {$markers > 0} {
  write_db $::env(TOP_BUILD)/5_2_route_markers.odb
  error "detailed route left $markers markers in $::env(TOP_BUILD)/5_2_route_drc.rpt"
}
write_db $::env(TOP_BUILD)/5_2_route.odb
