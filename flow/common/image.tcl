# ---------------------------------------------------------------------------
# image.tcl  Picture of a placed or routed level
# ---------------------------------------------------------------------------

read_db $::env(ODB_FILE)

# save_image crashes without a GUI session, so it runs inside a hidden one.
proc draw_placement {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  # Wires only for a routed level (IMAGE_ROUTING=1)
  set routing [expr {[info exists ::env(IMAGE_ROUTING)] && $::env(IMAGE_ROUTING)}]
  gui::set_display_controls "Shape Types/Routing/*" visible $routing
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit

  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 500.0}] $::env(IMAGE_FILE)
}

gui::show draw_placement false
