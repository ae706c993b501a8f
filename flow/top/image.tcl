# =============================================================================
# image.tcl : floorplan picture of the placed or routed top level
# =============================================================================

set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "3_place_dp"}]
set image [expr {[info exists ::env(IMAGE_FILE)] ? $::env(IMAGE_FILE) : "$::env(TOP_BUILD)/detmold_kkr_placed.png"}]
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 800}]
read_db $::env(TOP_BUILD)/$stage.odb

# -----------------------------------------------------------------------------
# Floorplan objects
# -----------------------------------------------------------------------------

set block       [ord::get_db_block]
set partitions  {}
set srams       {}
set trunk_insts {}
set trunk_nets  {}
foreach inst [$block getInsts] {
  switch -glob -- "[[$inst getMaster] getName] [$inst getName]" {
    "kkr_lane *"           { lappend partitions [$inst getName] }
    "fakeregfile_128x64 *" { lappend srams [$inst getName] }
    "* trunk_*"            { lappend trunk_insts [$inst getName] }
  }
}

# The trunk exists from 4_1_trunk on. Its nets are the buffer outputs and
# the root mux output that feeds the stem.
foreach name $trunk_insts {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend trunk_nets [$net getName]
    }
  }
}
set trunk_nets [lsort -unique $trunk_nets]
puts "image: [llength $partitions] partitions, [llength $srams] SRAMs, [llength $trunk_insts] trunk buffers, [llength $trunk_nets] trunk nets"

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

# Standard cells are far below a pixel at this width, and the module view is
# the only display that still fills them. Fill and tap cells are hidden, so
# the strip and spine show where the logic sits. The trunk goes into the
# selection, because selected shapes are drawn opaque over the cells while
# highlight groups are drawn translucent.
set picture {
  gui::set_display_controls "Nets/*"               visible false
  gui::set_display_controls "Layers/*"             visible false
  gui::set_display_controls "Misc/Module view"     visible true
  gui::set_display_controls "Misc/Scale bar"       visible true
  gui::set_display_controls "Misc/Instances/Names" color   white
  gui::set_display_controls "Instances/Physical/*" visible false

  foreach name $partitions { gui::highlight_inst $name 7 }
  foreach name $srams      { gui::highlight_inst $name 2 }

  gui::clear_selections
  foreach name $trunk_nets  { gui::selection_add_net $name }
  foreach name $trunk_insts { gui::selection_add_inst $name }

  save_image -width $width $image
}

# The flow runs without -gui, so the display commands need a window of their
# own, which closes again once the picture is written
if {[gui::enabled]} {
  eval $picture
} else {
  gui::show $picture false
}
