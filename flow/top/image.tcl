# =============================================================================
# image.tcl : picture of the placed or routed top level
# =============================================================================

set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "3_place_dp"}]
set image [expr {[info exists ::env(IMAGE_FILE)] ? $::env(IMAGE_FILE) : "$::env(TOP_BUILD)/detmold_kkr_placed.png"}]
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 2000}]
read_db $::env(TOP_BUILD)/$stage.odb

# Supply straps would hide the cells, and signal wires the placement
set signals [expr {$stage ne "3_place_dp"}]
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list Nets/Signal [expr {$signals ? "true" : "false"}]] \
  -display_option [list Nets/Clock [expr {$signals ? "true" : "false"}]] \
  -display_option {{Misc/Scale bar} true} \
  $image
