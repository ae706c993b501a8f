# =============================================================================
# handoff_slacks.tcl : port slacks from the hand-off views alone
# =============================================================================

source [file join [file dirname [info script]] .. flow handoff cell_liberty.tcl]

set design   $::env(SLACK_DESIGN)
set corner   $::env(SLACK_CORNER)
set mode     $::env(SLACK_MODE)
set views    $::env(SLACK_VIEWS)
set sdc_file $::env(SLACK_SDC)
set table    $::env(SLACK_TABLE)
set view_corner [string tolower $corner]

set report_file [open $::env(REPORT_FILE) w]
fconfigure $report_file -buffering line
set failures 0

proc say {text} {
  puts $text
  puts $::report_file $text
}

proc check {ok item detail} {
  say [format "  %s  %-34s %s" [expr {$ok ? "pass" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc stop {item detail} {
  check 0 $item $detail
  close $::report_file
  exit 1
}

proc read_text {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

say "$design, mode $mode, corner $corner, constraints $sdc_file"

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

set netlist $views/$design.v
set spef    $views/${design}_$view_corner.spef
set libraries {}
if {$design eq "detmold_kkr"} {
  set libraries [list $::env(SLACK_SRAM_LIB) $views/kkr_lane_$view_corner.lib]
}
foreach path [concat $netlist $spef $libraries $sdc_file] {
  if {![file readable $path]} {
    stop "input files" "missing $path"
  }
}

if {[catch {
  read_cell_liberty $corner $table.liberty
  foreach library $libraries {
    read_liberty $library
  }
  read_verilog $netlist
  set load_warnings [warnings_of {
    link_design $design
    read_spef $spef
  }]
} message]} {
  stop "views read" $message
}
if {[llength $load_warnings] > 0} {
  stop "views read" "[llength $load_warnings] warnings: [join [lrange $load_warnings 0 4] { / }]"
}
file delete -force $table.liberty

# The sign-off writes its constraints as read in ns, with capacitance in fF
if {[info exists ::env(SLACK_SDC_NS)] && $::env(SLACK_SDC_NS)} {
  set_cmd_units -time ns -capacitance fF
}
if {[catch {set sdc_warnings [warnings_of {read_sdc $sdc_file}]} message]} {
  stop "constraints read" $message
}
set_cmd_units -time ps -capacitance fF
if {[llength $sdc_warnings] > 0} {
  stop "constraints read" "[llength $sdc_warnings] SDC warnings: [join [lrange $sdc_warnings 0 4] { / }]"
}
check 1 "views read" "[file tail $netlist], [file tail $spef], [llength $libraries] block views"

# -----------------------------------------------------------------------------
# Port slacks
# -----------------------------------------------------------------------------

set slacks [dict create]
set stream [open $table w]
# Clock ports and the mode's constant ports carry no budget
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  set pin [sta::find_pin $port]
  if {[sta::is_clock_src $pin] || [sta::pin_sim_logic_value $pin] in {0 1}} {
    continue
  }
  set setup [get_property [get_ports $port] slack_max]
  set hold  [get_property [get_ports $port] slack_min]
  dict set slacks $port [list $setup $hold]
  puts $stream "$port $setup $hold"
}
close $stream
say "[dict size $slacks] ports, slacks in $table"

# -----------------------------------------------------------------------------
# Against the sign-off
# -----------------------------------------------------------------------------

# Both sessions read the same views and differ only in their constraints, so
# the slacks must agree to rounding of the written values
set tolerance 0.01

if {[info exists ::env(SLACK_REFERENCE_TABLE)]} {
  set reference_table $::env(SLACK_REFERENCE_TABLE)
  if {![file readable $reference_table]} {
    stop "sign-off slacks" "missing $reference_table"
  }
  set reference [dict create]
  foreach line [split [string trim [read_text $reference_table]] "\n"] {
    if {[llength $line] != 3} {
      stop "sign-off slacks" "unparsed line in $reference_table: $line"
    }
    dict set reference [lindex $line 0] [lrange $line 1 2]
  }

  set compared 0
  set differing {}
  set largest 0.0
  dict for {port values} $slacks {
    if {![dict exists $reference $port]} {
      lappend differing "$port (not in the sign-off table)"
      continue
    }
    foreach value $values other [dict get $reference $port] {
      if {abs($value) > 1e20 && abs($other) > 1e20} {
        continue
      }
      incr compared
      set difference [expr {abs($value - $other)}]
      set largest [expr {max($largest, $difference)}]
      if {$difference > $tolerance} {
        lappend differing [format "%s %.3f ps against %.3f ps" $port $value $other]
      }
    }
  }
  if {[dict size $reference] != [dict size $slacks]} {
    lappend differing "[dict size $reference] ports in the sign-off table, [dict size $slacks] here"
  }
  foreach line [lrange $differing 0 19] {
    say "    $line"
  }
  check [expr {[llength $differing] == 0}] "slacks as sign-off $mode $corner" \
    [format "%d slacks compared, %d over %.2f ps, largest difference %.4f ps" \
      $compared [llength $differing] $tolerance $largest]
}

# The sign-off report names the worst path of each kind, and where that path
# starts or ends at a port, the port's slack must be the reported one
if {[info exists ::env(SLACK_SIGNOFF_REPORT)]} {
  set report [read_text $::env(SLACK_SIGNOFF_REPORT)]
  set matched 0
  foreach kind {setup hold output_setup output_hold} {
    set item "$kind/$mode/$corner"
    set pattern [string map [list @item@ $item] {"name": "@item@",\s*"status": "[a-z]+",\s*"text": "([-0-9.e]+) ns [^,]*, (\S+) to (\S+)"}]
    if {![regexp $pattern $report - value start end]} {
      stop "sign-off report" "no item $item in $::env(SLACK_SIGNOFF_REPORT)"
    }
    # The report gives five significant digits, so a large slack is compared
    # to half its last digit
    set digits [string length [lindex [split $value .] 1]]
    set rounding [expr {max($tolerance, 0.5 * 1000.0 * 10.0 ** -$digits + 0.001)}]
    set value [expr {$value * 1000.0}]
    set column [expr {[string match *setup $kind] ? 0 : 1}]
    foreach port [list $start $end] {
      if {[dict exists $slacks $port]} {
        set own [lindex [dict get $slacks $port] $column]
        check [expr {abs($own - $value) <= $rounding}] "sign-off $item" \
          [format "%s %.3f ps, sign-off %.3f ps" $port $own $value]
        incr matched
      }
    }
  }
  if {$matched == 0} {
    stop "sign-off report" "no worst path of $mode $corner starts or ends at a port"
  }
}

close $report_file
exit [expr {$failures > 0}]
