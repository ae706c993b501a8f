# =============================================================================
# image.tcl : picture of the placed or routed kkr_lane
# =============================================================================

set build_dir $::env(BUILD_DIR)
read_db $build_dir/$::env(IMAGE_STAGE).odb

# Supply rails and straps would hide the cells and wires
save_image -width 400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Instances/Pins false} \
  $::env(IMAGE_FILE)
