# =============================================================================
# scan_swap.tcl : replace flip-flops by scan flip-flops of equal drive
# =============================================================================

set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
    continue
  }

  # Only the synchronizer wrappers keep their hierarchy and hold flops, so a
  # hierarchical name marks a synchronizer stage, which must stay a plain flop
  set name [$inst getName]
  if {[string first / $name] >= 0} {
    continue
  }

  # swapMaster refuses masters with more pins, so the instance is rebuilt
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set scan_flop [odb::dbInst_create $block $twin $name]
  $scan_flop setOrient $orient
  $scan_flop setLocation {*}$location
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan_swap: $swapped flops replaced by scan flops"
