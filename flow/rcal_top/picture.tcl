# Top layout picture

set stage [expr { [info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "placed" }]
read_db $::env(TOP_BUILD)/$stage.odb

# Show cells, macros and blockages without the grid
# The routed picture adds the signal and clock wires.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
if { $stage eq "placed" } {
  gui::set_display_controls "Shape Types/Routing/*" visible false
}
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Detailed view" visible true

set die [[ord::get_db_block] getDieArea]
save_image -width 800 \
  -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  $::env(TOP_BUILD)/$stage.png
