# Saves a small picture of a database: ODB, PNG and, optionally, RESOLUTION in um per pixel and
# HEATMAP, the name of a heat map to draw over the cells (Placement Density, Routing Congestion).
# Run as: QT_QPA_PLATFORM=offscreen openroad -no_init -exit tools/layout_picture.tcl
foreach name {ODB PNG} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 2
  }
}
set resolution 0.6
if {[info exists ::env(RESOLUTION)]} {
  set resolution $::env(RESOLUTION)
}
read_db $::env(ODB)
set heatmap ""
if {[info exists ::env(HEATMAP)]} {
  set heatmap "gui::set_display_controls {Heat Maps/$::env(HEATMAP)} visible true"
}

# The picture is drawn by a hidden window, which runs the commands and closes.
gui::show "
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Misc/Instances/names} visible false
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  $heatmap
  save_image -resolution $resolution $::env(PNG)
" false
if {![file exists $::env(PNG)]} {
  puts "FAIL no picture was written"
  exit 1
}
