# =============================================================================
# budget_reference.tcl : the port budgets' reference pins of the top's sign-off
# =============================================================================

# The top's constraints count each port budget from the register whose clock
# arrival is nearest the mean over the registers (at_mean_arrival). Flat, the
# partitions' registers join that mean and another register is chosen, so
# the same budget counts from another time: run R10's flat run missed setup
# by 8.2 ps on err_data inputs that the top's sign-off met. The budgets are
# the block's interface, fixed at the top, so a flat run takes the top's
# reference pins, read from the constraints that the top's sign-off wrote
# out for the same mode and corner (FLAT_REFERENCE_SDC). Without that
# variable the constraints are read as they are.
#
# Returns the constraints file to read: a run-time copy in which each
# [at_mean_arrival CLOCK] names the top's pin, or the file itself. Uses the
# calling script's say and stop.
proc budget_reference_sdc {sdc_file copy_dir} {
  if {![info exists ::env(FLAT_REFERENCE_SDC)] || $::env(FLAT_REFERENCE_SDC) eq ""} {
    say "port budgets from the constraints' own mean arrival"
    return $sdc_file
  }
  set reference_sdc $::env(FLAT_REFERENCE_SDC)
  if {![file readable $reference_sdc]} {
    stop "budget reference" "missing $reference_sdc"
  }
  set stream [open $reference_sdc]
  set effective [read $stream]
  close $stream
  set pins [dict create]
  foreach {- clock pin} [regexp -all -inline -line -- \
      {-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $effective] {
    if {[dict exists $pins $clock] && [dict get $pins $clock] ne $pin} {
      stop "budget reference" "$clock has two reference pins in $reference_sdc"
    }
    dict set pins $clock $pin
  }

  set stream [open $sdc_file]
  set text [read $stream]
  close $stream
  set calls [regexp -all -inline {\[at_mean_arrival (\S+)\]} $text]
  if {[llength $calls] == 0} {
    stop "budget reference" "no at_mean_arrival in $sdc_file"
  }
  set unique {}
  foreach {call clock} $calls {
    dict set unique $call $clock
  }
  dict for {call clock} $unique {
    if {![dict exists $pins $clock]} {
      stop "budget reference" "no reference pin of $clock in $reference_sdc"
    }
    set pin [dict get $pins $clock]
    set text [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $text]
    say "port budgets of $clock count from $pin, as in the top's sign-off"
    dict set ::budget_reference_pins $clock $pin
  }
  file mkdir $copy_dir
  set copy [file join $copy_dir [file tail $sdc_file]]
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  return $copy
}
