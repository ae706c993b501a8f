# =============================================================================
# image.tcl : picture of the placed kkr_lane
# =============================================================================

set build_dir $::env(BUILD_DIR)
read_db $build_dir/3_place_dp.odb

# Supply rails and straps would hide the cells
save_image -width 400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Instances/Pins false} \
  $build_dir/kkr_lane_placed.png
