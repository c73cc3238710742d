gui::clear_highlights -1
gui::clear_selections
gui::fit

# PLACEMENT VIEW
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
# Routing is shown only where asked for, since on a placed database it is empty.
if {![info exists ::env(IMAGE_ROUTING)]} {
  gui::set_display_controls "Shape Types/Routing/*" visible false
}
gui::set_display_controls "Instances/Physical/*" visible false

# HIGHLIGHTED CELLS
# IMAGE_HIGHLIGHT names cells by pattern (spare_* for the spare groups), drawn in the first highlight colour.
if {[info exists ::env(IMAGE_HIGHLIGHT)]} {
  select -type Inst -name $::env(IMAGE_HIGHLIGHT) -highlight 0
}

# HIGHLIGHTED NETS
# IMAGE_NETS names nets (an ECO's changed nets), drawn whole in the second highlight colour over the cells, with
# the other signal and clock wires hidden so that the few changed wires can be seen.
if {[info exists ::env(IMAGE_NETS)]} {
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  foreach name $::env(IMAGE_NETS) {
    select -type Net -name $name -highlight 1
  }
}

# IMAGE
# IMAGE_AREA (x1 y1 x2 y2 in um) draws a window instead of the whole block, 1,000 pixels high.
if {[info exists ::env(IMAGE_AREA)]} {
  lassign $::env(IMAGE_AREA) x1 y1 x2 y2
  save_image -area $::env(IMAGE_AREA) -resolution [expr {($y2 - $y1) / 1000.0}] $::env(IMAGE_FILE)
} else {
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 1000.0}] $::env(IMAGE_FILE)
}
