# =============================================================================
# timing_view.tcl : input slews and limits of a written timing model
# =============================================================================

# The model writes each check as one value, taken at the input slew of the
# constraints. Setup is taken at the kit's 320 ps slew limit, so that a slow
# edge from outside cannot hide a miss inside the block (run R1: 280 ps hidden
# on the partition's coef[25]). Hold stays at a sharp edge, its own worst case.
proc set_view_input_slews {clock_ports} {
  set clocks [get_ports $clock_ports]
  set data_inputs {}
  foreach port [all_inputs] {
    if {[lsearch -exact $clocks $port] < 0} {
      lappend data_inputs $port
    }
  }
  set_input_transition -max 320 $data_inputs
  set_input_transition -min 0   $data_inputs
}

# The model gives input pins no slew limit, so the level above would never
# see a slow edge at them. Each input gets the kit's 320 ps.
proc limit_view_input_slews {view} {
  set stream [open $view]
  set text [read $stream]
  close $stream
  set limited [regsub -all {direction : input;} $text "direction : input;\n      max_transition : 320;" text]
  if {$limited == 0} {
    error "no input pins in $view"
  }
  set stream [open $view w]
  puts -nonewline $stream $text
  close $stream
}
