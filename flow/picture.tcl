# Layout picture

read_db $::env(INPUT)

# Find out whether the layout is routed
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Draw cells, memories, pins and any routing, with each unit in its own colour
# The view is drawn only once the window exists, so the drawing runs as the
# script of gui::show.
proc draw_picture {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  if {$::routed} {
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
  }
  gui::set_display_controls "Misc/Scale bar" visible true
  set group 0
  foreach unit $::env(PICTURE_UNITS) {
    select -type Inst -name "$unit*" -highlight $group
    incr group
  }
  save_image -width 1400 $::env(PICTURE)
  puts "flow: wrote $::env(PICTURE)"
  exit
}
gui::show draw_picture false
