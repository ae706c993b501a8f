# =============================================================================
# top_views.tcl : detmold_kkr timing model from flat timing, one corner
# =============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

set out_dir $::env(HANDOFF_DIR)
set view_corner [string tolower $corner]

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The model is written flat, so the partitions' clock wires count as wires
# and not as the lumped pin load of the partition's view. write_timing_model
# counts an input's driving cell into every arc of that input, so the
# constraints are read without set_driving_cell. The chip supplies its own
# drivers.
set sdc_in [open $::env(HANDOFF_VIEW_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set view_sdc $work_dir/detmold_kkr_views_$view_corner.sdc
set sdc_out [open $view_sdc w]
puts $sdc_out [regsub -all -line {^set_driving_cell .*$} $sdc_text {}]
close $sdc_out

set sdc_warnings [warnings_of {read_sdc $view_sdc}]
if {[llength $sdc_warnings] > 0} {
  error "[llength $sdc_warnings] SDC warnings: [join [lrange $sdc_warnings 0 4] { / }]"
}
if {![regexp -line {^set_load (\S+) \[all_outputs\]$} $sdc_text - output_load]} {
  error "no set_load on all outputs in $::env(HANDOFF_VIEW_SDC)"
}
source $::env(FLOW_DIR)/common/timing_view.tcl
set_view_input_slews {core_clk lane_clk* cfg_clk scan_clk}

# -----------------------------------------------------------------------------
# Clock to output, flat
# -----------------------------------------------------------------------------

# write_timing_model takes each output's arrival with nothing outside and
# adds the driver's table along the load axis as if the output net had no
# load of its own, which put long output nets up to 91 ps early at SS
# (fld_valid). Each clock-to-output table is therefore moved to pass through
# the flat arrival and slew at the constraints' load, timed here before the
# model and without derates, like the rest of the model. OpenSTA times a
# load changed after the parasitics were read as the old one, so the flat
# values are taken at this one load only, and the tables keep the driver's
# slope. A Liberty arc holds one value, so the SS and TT views carry the
# late paths, for setup, and the FF view the early ones, for hold.
set side [expr {$corner eq "FF" ? "min" : "max"}]
unset_timing_derate
worst_slack -max

proc ps_of {seconds} {
  return [sta::time_sta_ui $seconds]
}

set flat [dict create]
foreach port [all_outputs] {
  set name [get_full_name $port]
  set pin [sta::find_pin $name]
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    dict set flat [list $name slew $transition] [get_property $pin slew_${side}_$transition]
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } [$path tag] - clock mark]} {
        continue
      }
      if {[sta::find_clock $clock] eq "NULL"} {
        continue
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set value [expr {[ps_of [$path arrival]] - [ps_of [[sta::find_clock $clock] time $edge]]}]
      set key [list $name $clock $edge $transition]
      if {![dict exists $flat $key] || ($side eq "max" ? $value > [dict get $flat $key] : $value < [dict get $flat $key])} {
        dict set flat $key $value
      }
    }
    $paths finish
  }
}

set port_clocks [dict create]
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    dict set port_clocks [get_full_name $pin] [get_name $clock]
  }
}

# -----------------------------------------------------------------------------
# View
# -----------------------------------------------------------------------------

set start [clock seconds]
set view $out_dir/detmold_kkr_$view_corner.lib
write_timing_model -library_name detmold_kkr_$view_corner -cell_name detmold_kkr $view.partial
puts "timing model written in [expr {[clock seconds] - $start}] s"

proc table_at {axis values load} {
  set last [expr {[llength $axis] - 2}]
  for {set index 0} {$index < $last && $load > [lindex $axis [expr {$index + 1}]]} {incr index} {}
  set x0 [lindex $axis $index]
  set x1 [lindex $axis [expr {$index + 1}]]
  set y0 [lindex $values $index]
  set y1 [lindex $values [expr {$index + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set stream [open $view.partial]
set view_text [read $stream]
close $stream

set pin ""
set related ""
set type ""
set table ""
set axis {}
set moved 0
set largest {0 {}}
set lines {}
foreach line [split $view_text "\n"] {
  set trimmed [string trim $line]
  regexp {^pin\("([^"]+)"\) \{$} $trimmed - pin
  regexp {^related_pin : "([^"]+)";$} $trimmed - related
  regexp {^timing_type : (\w+);$} $trimmed - type
  if {$trimmed eq "timing() \{"} {
    set related ""
    set type ""
  }
  regexp {^(\w+)\(\w+\) \{$} $trimmed - table
  regexp {^index_1\("([^"]+)"\);$} $trimmed - axis
  if {$type in {rising_edge falling_edge} && [regexp {^values\("([^"]+)"\);$} $trimmed - text]} {
    if {![dict exists $port_clocks $related]} {
      error "$pin: related pin $related is no clock source"
    }
    set clock [dict get $port_clocks $related]
    set edge [expr {$type eq "rising_edge" ? "rise" : "fall"}]
    if {![regexp {^(?:cell_)?(rise|fall)(_transition)?$} $table - transition slew]} {
      error "$pin: table $table of a $type arc"
    }
    set key [expr {$slew eq "" ? [list $pin $clock $edge $transition] : [list $pin slew $transition]}]
    if {![dict exists $flat $key]} {
      error "$pin: no flat $side path from $clock $edge for a $transition output"
    }
    set loads [split [string map {" " ""} $axis] ,]
    set values [split [string map {" " ""} $text] ,]
    if {[llength $loads] != [llength $values] || [llength $loads] < 2} {
      error "$pin: $table is no table along the load"
    }
    set shift [expr {[dict get $flat $key] - [table_at $loads $values $output_load]}]
    set values [lmap value $values {format %.5f [expr {max($value + $shift, 0.0)}]}]
    set line [string map [list $text [join $values ,]] $line]
    if {$slew eq "" && abs($shift) > abs([lindex $largest 0])} {
      set largest [list $shift $pin]
    }
    incr moved
  }
  lappend lines $line
}
if {$moved == 0} {
  error "no clock-to-output tables in $view.partial"
}
set stream [open $view.partial w]
puts -nonewline $stream [join $lines "\n"]
close $stream
puts [format "%d clock-to-output tables moved to the flat %s paths at %s fF, by up to %.1f ps (%s)" \
  $moved $side $output_load {*}$largest]

limit_view_input_slews $view.partial
file rename -force $view.partial $view
