# =============================================================================
# cell_liberty.tcl : kit Liberty of one corner for sta sessions
# =============================================================================

suppress_msg 1212

# The ICG falling arc carries the condition ENA or SE, so a gate held open by
# case analysis passes no rising edge in OpenSTA. The condition is dropped in
# a run-time copy of the SEQ files, as the sign-off and flat timing do.
proc read_cell_liberty {corner copy_dir} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  file mkdir $copy_dir
  foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz

    set seq_name asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    set stream [open $lib_dir/$seq_name]
    set text [read $stream]
    close $stream
    set dropped [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$dropped == 0} {
      error "no ICG condition in $seq_name"
    }
    set stream [open $copy_dir/$seq_name w]
    puts -nonewline $stream $text
    close $stream
    read_liberty $copy_dir/$seq_name
  }
}

# A command's warnings, which every hand-off session treats as errors
proc warnings_of {body} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $body} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$code == 1} {
    error $message
  }
  return [regexp -all -inline -line {^Warning.*$} $text]
}
