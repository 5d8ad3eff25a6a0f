# ====================================================================
# pictures.tcl
# Placement, density and congestion pictures of a saved DEF
# ====================================================================

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set out $::env(PICTURE_DIR)
set stem $::env(PICTURE_STEM)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Shape Types/Pins" visible true

# The offscreen viewer has no window to fit, so each picture names the die
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set resolution [expr {[lindex $area 3] / 1200.0}]
# Placement with regions, keep-outs and pins
gui::set_display_controls "Layers/*" visible false
save_image -area $area -resolution $resolution $out/${stem}_placement.png

# Cell density
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement ShowLegend 1
save_image -area $area -resolution $resolution $out/${stem}_density.png
gui::set_display_controls "Heat Maps/Placement Density" visible false

# Congestion estimated from the placed nets (RUDY)
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
gui::set_heatmap RUDY ShowLegend 1
save_image -area $area -resolution $resolution $out/${stem}_congestion.png
