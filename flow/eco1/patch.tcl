# =============================================================================
# patch.tcl : lane exclusion patch on release 1.0's routed top
# =============================================================================

source $::env(FLOW_DIR)/top/corners.tcl
read_db $::env(RELEASE_BUILD)/6_final.odb
source $::env(ECO_BUILD)/cone_patch_lists.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set touched [dict create]
# The database keeps the netlist's escapes before brackets in flattened names
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $name]
  }
  return $inst
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

# The fill goes first and comes back in the finishing stage
remove_fillers

# Registers take the names that synthesis of the patched RTL gave them, so
# that the final netlist and the new netlist name each register alike.
# The names are changed once the patch is in, since its lists name the
# database's registers as they are.
set renamed [dict create]
foreach entry $eco_renamed {
  lassign $entry was name
  set inst [find_inst $was]
  if {$inst eq "NULL"} {
    error "patch: register $was is not in the database"
  }
  dict set renamed [db_name $was] [list $inst [db_name $name]]
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2    0.25
set_global_routing_layer_adjustment M3    0.20
set_global_routing_layer_adjustment M4-M5 0.10
set_global_routing_layer_adjustment M6-M7 0.00
global_route -start_incremental


# -----------------------------------------------------------------------------
# Old cones
# -----------------------------------------------------------------------------

# Each changed register input leaves its net. A logic cell whose outputs
# then drive nothing goes, and the cells in front of it are judged in turn.
set dead_nets {}
foreach sink $eco_sinks {
  lassign $sink kind name pin reference
  if {$kind ne "changed"} {
    continue
  }
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    error "patch: register $name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  $iterm disconnect
  if {$net ne "NULL"} {
    lappend dead_nets $net
  }
}

proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  return [expr {![regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}]
}

set removed_cells 0
set removed_names {}
while {[llength $dead_nets] > 0} {
  set net [lindex $dead_nets 0]
  set dead_nets [lrange $dead_nets 1 end]
  if {[catch {$net getName}]} {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    touch $net
    continue
  }
  if {$driver eq "" || ![is_logic $driver]} {
    touch $net
    continue
  }
  set outputs_used 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set outputs_used 1
    }
  }
  if {$outputs_used} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set source [$iterm getNet]
    if {$source ne "NULL" && [$iterm isInputSignal]} {
      lappend dead_nets $source
    }
  }
  lappend removed_names [$driver getName]
  dict unset ::touched [$net getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed_cells
}
puts "patch: $removed_cells cells of the old cones removed"

# -----------------------------------------------------------------------------
# New registers
# -----------------------------------------------------------------------------

# Each new flop is a scan flop of the same drive from the start. It stands
# beside the register file's FREEZE flop, on its clock leaf and in its scan
# chain. The write and read-back logic then stay in the south strip, and
# the wire up the spine is the one from the flops to the exclusion select,
# a core_clk path of a whole cycle. Run R18a placed the flops beside the
# error input registers instead: the read-back multiplexer was drawn up
# the spine after them and missed setup by 508 ps.
set neighbour ""
foreach inst [$block getInsts] {
  if {[string match {u_reg_file.freeze$*} [$inst getName]]} {
    set neighbour $inst
  }
}
if {$neighbour eq ""} {
  error "patch: the register file's FREEZE flop is not in the database"
}
set clock_net [[$neighbour findITerm CLK] getNet]
set enable_net [[$neighbour findITerm SE] getNet]
set new_flops {}
foreach entry $eco_new_registers {
  lassign $entry name master
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
    error "patch: $name has no scan twin for $master"
  }
  set flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] [db_name $name]]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SE] connect $enable_net
  $flop setOrient [$neighbour getOrient]
  $flop setLocation {*}[$neighbour getLocation]
  $flop setPlacementStatus PLACED
  lappend new_flops $flop
}
touch $clock_net
touch $enable_net

# The new flops join that register's chain just ahead of it. Eight more
# inverting stages keep the chain's parity.
set chain_in [$neighbour findITerm SI]
set previous [$chain_in getNet]
$chain_in disconnect
touch $previous
foreach flop $new_flops {
  [$flop findITerm SI] connect $previous
  set previous [odb::dbNet_create $block "eco1_scan_[regsub -all {[^A-Za-z0-9_]} [$flop getName] _]"]
  [$flop findITerm QN] connect $previous
}
$chain_in connect $previous

# The chain list of the release, with the new flops in their place
set stream [open $::env(RELEASE_BUILD)/scan_chains.rpt]
set lines [split [string trimright [read $stream] "\n"] "\n"]
close $stream
set chains {}
set inserted 0
foreach line $lines {
  if {[regexp {^chain (\d+) source (\S+) length (\d+)$} $line -> number source length]} {
    lappend chains [list $number $source {}]
    continue
  }
  set name [string trim $line]
  if {[dict exists $renamed $name]} {
    set name [lindex [dict get $renamed $name] 1]
  }
  set chain [lindex $chains end]
  if {$name eq [$neighbour getName]} {
    foreach flop $new_flops {
      lset chain 2 end+1 [$flop getName]
    }
    incr inserted
  }
  lset chain 2 end+1 $name
  lset chains end $chain
}
if {$inserted != 1} {
  error "patch: [$neighbour getName] is in $inserted chains of the release's list"
}
set stream [open $::env(ECO_BUILD)/scan_chains.rpt w]
foreach chain $chains {
  lassign $chain number source names
  puts $stream "chain $number source $source length [llength $names]"
  foreach name $names {
    puts $stream "  $name"
  }
}
close $stream

# -----------------------------------------------------------------------------
# New cones
# -----------------------------------------------------------------------------

proc reference_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind first second
  switch $kind {
    new {
      set name [regsub -all {[^A-Za-z0-9_.]} $first _]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    iterm - new_iterm {
      set inst [find_inst $first]
      if {$inst eq "NULL"} {
        error "patch: $first is not in the database"
      }
      set iterm [$inst findITerm $second]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [regsub -all {[^A-Za-z0-9_.]} "eco1_net_${first}_$second" _]]
        $iterm connect $net
      }
    }
    net {
      set bterm [$block findBTerm $first]
      if {$bterm ne "NULL"} {
        set net [$bterm getNet]
      } else {
        set net [$block findNet [db_name $first]]
      }
      if {$net eq "NULL"} {
        error "patch: net $first is not in the database"
      }
    }
  }
  touch $net
  return $net
}

set new_cells {}
foreach entry $eco_cells {
  lassign $entry name master connections
  set cell [odb::dbInst_create $block [$db findMaster $master] [regsub -all {[^A-Za-z0-9_.]} $name _]]
  foreach {pin reference} $connections {
    [$cell findITerm $pin] connect [reference_net $reference]
  }
  lappend new_cells $cell
}
foreach sink $eco_sinks {
  lassign $sink kind name pin reference
  set iterm [[find_inst $name] findITerm $pin]
  $iterm connect [reference_net $reference]
}
puts "patch: [llength $new_cells] cone cells and [llength $new_flops] flops added"

# Words of an array can trade names, so every register first takes a name
# of its own
set index 0
dict for {was entry} $renamed {
  [lindex $entry 0] rename "eco1_rename_$index"
  incr index
}
dict for {was entry} $renamed {
  lassign $entry inst name
  $inst rename $name
}
puts "patch: [dict size $renamed] registers renamed"

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# A new cell starts at the mean place of the placed cells on its nets, and
# a cell that sees only new cells at the mean of theirs, over six rounds.
# Run R18b placed each cell at the mean of its loads instead: every cone
# then stood on top of the registers that it feeds, and detailed routing
# of that crowd still had 2,709 violations after four iterations (run
# R18a, with the same places as here, had 670 after two).
set new_insts [concat $new_flops $new_cells]
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set placed [dict create]
set old_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    dict set placed [$inst getName] 1
    lappend old_insts $inst
  }
}
foreach flop $new_flops {
  dict set placed [$flop getName] 1
}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $new_cells {
    set xs 0.0
    set ys 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || $net eq $enable_net} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || ![dict exists $placed [$peer getName]]} {
          continue
        }
        set box [$other getBBox]
        set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
        set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {round($xs / $count)}] [expr {round($ys / $count)}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}

# On the site grid of the row below, in the row's orientation, so that the
# legalizer moves each cell only where it overlaps another
set rows {}
foreach row [$block getRows] {
  lappend rows [list [lindex [$row getOrigin] 1] $row]
}
set rows [lsort -integer -index 0 $rows]
foreach inst $new_insts {
  if {![dict exists $placed [$inst getName]]} {
    error "patch: no place found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  set chosen [lindex $rows 0 1]
  foreach entry $rows {
    if {[lindex $entry 0] <= $y} {
      set chosen [lindex $entry 1]
    }
  }
  lassign [$chosen getOrigin] row_x row_y
  set site [[$chosen getSite] getWidth]
  $inst setOrient [$chosen getOrient]
  $inst setLocation [expr {$row_x + round(double($x - $row_x) / $site) * $site}] $row_y
}

set locked {}
foreach inst $old_insts {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set rerouted 0
dict for {name net} $touched {
  if {[catch {$net getName}] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "patch: $rerouted nets routed again"
global_route -end_incremental

set out [open $::env(ECO_BUILD)/5_2_route_patch.txt w]
foreach name $removed_names {
  puts $out "removed $name"
}
foreach inst $new_insts {
  puts $out "added [$inst getName] [[$inst getMaster] getName]"
}
dict for {name net} $touched {
  puts $out "net $name"
}
close $out
file copy -force $::env(RELEASE_BUILD)/bumps.toml $::env(ECO_BUILD)/bumps.toml
write_db $::env(ECO_BUILD)/5_1_patch.odb
