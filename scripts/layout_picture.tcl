# Layout picture

gui::clear_highlights -1
gui::clear_selections
gui::fit

# show cells, macros and pins, without wires or the power grid
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# show the clock nets of a routed database, or else shade cell density, since
# single cells vanish at this scale
if {[info exists ::env(PICTURE_CLOCKS)] && $::env(PICTURE_CLOCKS)} {
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Nets/Clock" visible true
} else {
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}

# write the picture at the width asked for, 600 pixels by default
set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
set pixels [expr {[info exists ::env(PICTURE_PIXELS)] ? $::env(PICTURE_PIXELS) : 600}]
save_image -resolution [expr {$width / double($pixels)}] $::env(PICTURE_PNG)
