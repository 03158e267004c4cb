# Placement picture of a database: openroad -no_splash -exit scripts/layout_picture.tcl,
# with PICTURE_ODB and PICTURE_PNG set
read_db $::env(PICTURE_ODB)

proc draw_picture {} {
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit

  # Cells, macros and pins; no routing or supply straps
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  set width_um [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
  save_image -resolution [expr {$width_um / 400.0}] $::env(PICTURE_PNG)
}

gui::show "draw_picture" false
