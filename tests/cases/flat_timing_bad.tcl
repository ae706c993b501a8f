# =============================================================================
# flat_timing_bad.tcl : spoiled constraints, parasitics and netlist
# =============================================================================

lassign $argv sdc_file lane_spef top_netlist out_dir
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

# Field output budget on a port name that does not exist
set text [read_text $sdc_file]
set spoiled [string map {"fld_data* fld_valid\}" "fld_data* fld_valid_out\}"} $text]
if {$spoiled eq $text} {
  error "no field output budget in $sdc_file"
}
write_text $out_dir/[file tail $sdc_file] $spoiled

# Partition netlist under a module name that nothing defines
set text [read_text $top_netlist]
if {[regsub {kkr_lane(\s+)u_lane3(\s)} $text {kkr_lane_spare\1u_lane3\2} text] == 0} {
  error "no instance u_lane3 in $top_netlist"
}
write_text $out_dir/[file tail $top_netlist] $text

# The first net of the partition without a port loses its parasitics
set input [open $lane_spef]
set output [open $out_dir/[file tail $lane_spef] w]
set removed ""
set block {}
set names [dict create]
while {[gets $input line] >= 0} {
  if {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
    dict set names $index $name
  }
  if {[string match {\*D_NET *} $line]} {
    set block [list $line]
    continue
  }
  if {[llength $block] == 0} {
    puts $output $line
    continue
  }
  lappend block $line
  if {$line ne "*END"} {
    continue
  }
  set port [lsearch -glob $block {\*P *}]
  set loads [lsearch -glob $block {\*I * I*}]
  if {$removed eq "" && $port < 0 && $loads >= 0} {
    set removed [lindex [lindex $block 0] 1]
  } else {
    puts $output [join $block \n]
  }
  set block {}
}
close $input
close $output
if {$removed eq ""} {
  error "no net without a port in $lane_spef"
}
if {[dict exists $names $removed]} {
  set removed [dict get $names $removed]
}
write_text $out_dir/removed_net.txt "$removed\n"
puts "removed net $removed from [file tail $lane_spef]"
