# ======================================================================
# picture.tcl : layout picture of a slice DEF
# ======================================================================

# Settings come from the environment: PICTURE_LEFS, PICTURE_DEF and
# PICTURE_PNG.

foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

proc draw_picture {} {
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit

  gui::set_display_controls "*"                        visible false
  gui::set_display_controls "Layers/*"                 visible true
  gui::set_display_controls "Nets/*"                   visible true
  gui::set_display_controls "Instances/*"              visible true
  gui::set_display_controls "Shape Types/*"            visible true
  gui::set_display_controls "Misc/Instances/*"         visible false
  gui::set_display_controls "Misc/Instances/Pins"      visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar"           visible true

  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 1400.0}] $::env(PICTURE_PNG)
}

# The drawing commands need the viewer, which runs this once and closes.
gui::show draw_picture false
