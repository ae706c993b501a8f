# =============================================================================
# constraints.tcl : hand-off constraints of one level, mode and corner
# =============================================================================

source [file join [file dirname [info script]] cell_liberty.tcl]

set design     $::env(HANDOFF_DESIGN)
set corner     $::env(HANDOFF_CORNER)
set sdc_source $::env(HANDOFF_SDC_SOURCE)
set sdc_out    $::env(HANDOFF_SDC_OUT)
set work_dir   $sdc_out.work
file mkdir $work_dir

proc read_text {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

proc write_text {path text} {
  set stream [open $path w]
  puts -nonewline $stream $text
  close $stream
}

# -----------------------------------------------------------------------------
# Reference pins of the sign-off
# -----------------------------------------------------------------------------

# The sign-off resolves each at_mean_arrival to the register nearest the mean
# clock arrival of this corner, and its constraints as read name that
# register. The hand-off keeps the same register, so that the port slacks are
# those that the sign-off judged.
set reference_sdc $::env(HANDOFF_SDC_REFERENCE)
set effective [read_text $reference_sdc]
set references [dict create]
foreach {- clock pin} [regexp -all -inline -line -- \
    {-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $effective] {
  if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
    error "$clock has two reference pins in $reference_sdc"
  }
  dict set references $clock $pin
}

# -----------------------------------------------------------------------------
# Resolved constraints
# -----------------------------------------------------------------------------

set text [read_text $sdc_source]
set budget_source {^source /opt/signoff/sdc\.tcl[ \t]*$}
if {[regsub -line $budget_source $text "# The final netlist holds the built clock trees\nset_propagated_clock \[all_clocks\]" text] != 1} {
  error "$sdc_source does not source /opt/signoff/sdc.tcl exactly once"
}

set budget_clocks {}
foreach {call variable clock} [regexp -all -inline -line {^set (\S+) \[at_mean_arrival (\S+)\]$} $text] {
  if {![dict exists $references $clock]} {
    error "no reference pin of $clock in $reference_sdc"
  }
  set pin [dict get $references $clock]
  set resolved "set $variable \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
  set text [string map [list $call "@reference $clock@\n$resolved"] $text]
  lappend budget_clocks $clock
}
if {[llength $budget_clocks] == 0} {
  error "no at_mean_arrival in $sdc_source"
}
if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff} [regsub -all -line {^#.*$} $text {}]]} {
  error "$sdc_source uses /opt/signoff/sdc.tcl outside a plain assignment"
}

set source_name [file tail $sdc_source]
set out_name    [file tail $sdc_out]
if {[regsub -line "^# $source_name : (.*)$" $text "# $out_name : \\1, $corner" text] != 1} {
  error "no banner line for $source_name"
}
set signoff_dir [file dirname [file dirname [file dirname [file dirname $reference_sdc]]]]
set origin "# Written by flow/handoff/constraints.tcl from $sdc_source\n# and the sign-off in $signoff_dir, whose reference registers the port\n# budgets keep."
regsub {\n# =+\n} $text "&$origin\n" text

set resolved_sdc $work_dir/resolved.sdc
write_text $resolved_sdc [regsub -all -line {^@reference \S+@$} $text {}]

# -----------------------------------------------------------------------------
# Final database
# -----------------------------------------------------------------------------

read_cell_liberty $corner $work_dir/liberty
foreach liberty $::env(HANDOFF_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(HANDOFF_NETLIST)
set link_warnings [warnings_of {link_design $design}]
if {[llength $link_warnings] > 0} {
  error "link of $design: [lindex $link_warnings 0]"
}
set spef_warnings [warnings_of {read_spef $::env(HANDOFF_SPEF)}]
if {[llength $spef_warnings] > 0} {
  error "parasitics of $design: [lindex $spef_warnings 0]"
}

set sdc_warnings [warnings_of {read_sdc $resolved_sdc}]
if {[llength $sdc_warnings] > 0} {
  error "[llength $sdc_warnings] SDC warnings: [join [lrange $sdc_warnings 0 4] { / }]"
}

# -----------------------------------------------------------------------------
# Reference latencies
# -----------------------------------------------------------------------------

# A -max budget counts from the late arrival at the reference pin and a -min
# budget from the early one, with the derates of the constraints. The pin
# arrival property crashes OpenSTA unless timing has been updated before.
puts [format "worst setup slack %.1f ps, worst hold slack %.1f ps" [worst_slack -max] [worst_slack -min]]
foreach clock $budget_clocks {
  set pin [dict get $references $clock]
  set late  [get_property [get_pins $pin] arrival_max_rise]
  set early [get_property [get_pins $pin] arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || $late <= 0 || $early <= 0} {
    error "$pin has no $clock arrival"
  }
  set register [file dirname $pin]
  set note [format "# %s budgets count from the clock pin of %s, the register\n# nearest the mean arrival in the sign-off. At %s that pin sees %s %.1f ps late\n# (-max budgets) and %.1f ps early (-min budgets)." \
    $clock [file dirname $pin] $corner $clock $late $early]
  set text [string map [list "@reference $clock@" $note] $text]
  puts [format "reference %-10s %-60s late %8.1f ps  early %8.1f ps" $clock $pin $late $early]
}

write_text $sdc_out.partial $text
file rename -force $sdc_out.partial $sdc_out
file delete -force $work_dir
