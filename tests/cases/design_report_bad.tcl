# =============================================================================
# design_report_bad.tcl : SLVT-heavy partition and spoiled IR reports
# =============================================================================

read_db $::env(GOOD_DB)
set block [ord::get_db_block]

# Every second standard cell that has an SLVT twin is swapped to it
set swapped 0
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} {
    continue
  }
  incr index
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$index % 2 == 0 && $twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"
write_db $::env(BAD_DB)

# Partition drop over its share on VDD, and a top report without VSS
proc write_report {path level items} {
  set stream [open $path w]
  puts $stream "{\"name\": \"$level\", \"verdict\": \"FAIL\", \"not_run\": \[\],"
  puts $stream " \"checks\": {\"ir\": {\"status\": \"fail\", \"items\": \["
  puts $stream [join [lmap {net percent} $items {
    format {  {"name": "drop/%s", "status": "pass", "text": "%s %% (at most 5), 1 mV at u_cell (1, 1)"}} $net $percent
  }] ",\n"]
  puts $stream " \]}}}"
  close $stream
}

write_report $::env(BAD_LANE_JSON) kkr_lane {VDD 0.71 VSS 0.32}
write_report $::env(BAD_TOP_JSON) detmold_kkr {VDD 2.05}
