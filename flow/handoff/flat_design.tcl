# =============================================================================
# flat_design.tcl : both levels linked flat with their parasitics
# =============================================================================

source [file join [file dirname [info script]] cell_liberty.tcl]

set corner       $::env(HANDOFF_CORNER)
set top_netlist  $::env(HANDOFF_TOP_NETLIST)
set lane_netlist $::env(HANDOFF_LANE_NETLIST)
set top_spef     $::env(HANDOFF_TOP_SPEF)
set lane_spef    $::env(HANDOFF_LANE_SPEF)
set work_dir     $::env(HANDOFF_WORK)

foreach path [list $top_netlist $lane_netlist $top_spef $lane_spef $::env(HANDOFF_SRAM_LIB)] {
  if {![file readable $path]} {
    error "missing $path"
  }
}

# -----------------------------------------------------------------------------
# Liberty and netlists
# -----------------------------------------------------------------------------

read_cell_liberty $corner $work_dir/liberty

# Typical view only, derated by the constraints
read_liberty $::env(HANDOFF_SRAM_LIB)

read_verilog $top_netlist
read_verilog $lane_netlist
set link_warnings [warnings_of {link_design -no_black_boxes detmold_kkr}]
if {[llength $link_warnings] > 0} {
  error "detmold_kkr not linked: [join [lrange $link_warnings 0 4] { / }]"
}

set partition_names [lsort -dictionary [lmap inst [get_cells -filter "ref_name == kkr_lane" *] {get_full_name $inst}]]
if {[llength $partition_names] != 8} {
  error "[llength $partition_names] kkr_lane instances, eight expected"
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The top is read first, so each partition's port nets join the top nets at
# the partition pins. In the other order the timer leaves out the top part of
# every net that crosses a partition edge.
set spef_warnings [warnings_of {
  read_spef $top_spef
  foreach name $partition_names {
    read_spef -path $name $lane_spef
  }
}]
if {[llength $spef_warnings] > 0} {
  error "[llength $spef_warnings] parasitics warnings: [join [lrange $spef_warnings 0 4] { / }]"
}

# A driver whose net has no load (a tree's dummy load, an unused input port)
# has nothing to annotate
proc has_load {name} {
  set driver [sta::find_pin $name]
  if {$driver eq "NULL"} {
    return 1
  }
  set loaded 0
  set pins [$driver connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {$pin ne $driver && [$pin is_load]} {
      set loaded 1
    }
  }
  $pins finish
  return $loaded
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "no annotation summary from the timer"
}
set unannotated {}
foreach line [regexp -all -inline -line {^ +\S+ *$} $annotation] {
  if {[has_load [string trim $line]]} {
    lappend unannotated [string trim $line]
  }
}
if {[llength $unannotated] > 0} {
  error "[llength $unannotated] loaded nets without parasitics, first [lrange $unannotated 0 4]"
}
puts "flat detmold_kkr at $corner: partitions [join $partition_names {, }], every loaded driver annotated"
