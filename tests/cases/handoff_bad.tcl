# =============================================================================
# handoff_bad.tcl : spoiled hand-off constraints and top timing view
# =============================================================================

lassign $argv sdc_file other_reference_sdc view_file out_dir
file mkdir $out_dir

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

# core_clk budgets from the register that another corner's sign-off chose
set other [read_text $other_reference_sdc]
if {![regexp {\-clock \[get_clocks \{core_clk\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $other - other_pin]} {
  error "no core_clk reference pin in $other_reference_sdc"
}
set text [read_text $sdc_file]
if {[regsub {(set core_outside \[list -clock core_clk -reference_pin \[get_pins \{)[^\}]+(\}\]\])} $text "\\1$other_pin\\2" text] != 1} {
  error "no core_clk budget reference in $sdc_file"
}
write_text $out_dir/[file tail $sdc_file] $text

# In the view: fld_data[130] 20 ps late, as with the partition's lumped clock
# wires, the hold check of err_data[7] on a falling input 10 ps short, and no
# setup arc at adc_data[17]
set lines [split [read_text $view_file] "\n"]
set pin ""
set type ""
set table ""
set spoiled {}
set dropping 0
set output {}
foreach line $lines {
  set trimmed [string trim $line]
  regexp {^pin\("([^"]+)"\) \{$} $trimmed - pin
  if {$trimmed eq "timing() \{"} {
    set type ""
    set block [list $line]
    set dropping 1
    continue
  }
  if {$dropping} {
    lappend block $line
    regexp {^timing_type : (\w+);$} $trimmed - type
    regexp {^(\w+)\(\w+\) \{$} $trimmed - table
    if {[regexp {^values\("([^"]+)"\);$} $trimmed - values]} {
      set change 0
      if {$pin eq "fld_data\[130\]" && $table in {cell_rise cell_fall}} {
        set change 20
      } elseif {$pin eq "err_data\[7\]" && $type eq "hold_rising" && $table eq "fall_constraint"} {
        set change -10
      }
      if {$change != 0} {
        set shifted [lmap value [split [string map {" " ""} $values] ,] {format %.5f [expr {$value + $change}]}]
        lset block end [string map [list $values [join $shifted ,]] $line]
        lappend spoiled "$pin $type $table"
      }
    }
    if {$line eq "      \}"} {
      set dropping 0
      if {$pin eq "adc_data\[17\]" && [string match setup_* $type]} {
        lappend spoiled "$pin $type dropped"
      } else {
        lappend output {*}$block
      }
    }
    continue
  }
  lappend output $line
}
if {[llength $spoiled] != 4} {
  error "spoiled [llength $spoiled] items of $view_file, four expected: $spoiled"
}
write_text $out_dir/[file tail $view_file] [join $output "\n"]
puts "spoiled: [join $spoiled {; }]"
