# =============================================================================
# image.tcl : picture of the placed top level
# =============================================================================

read_db $::env(TOP_BUILD)/3_place_dp.odb

save_image -width 2000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(TOP_BUILD)/detmold_kkr_placed.png
