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

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Shape Types/Pins" visible true

# Placement with regions, keep-outs and pins
set height [expr {[[[ord::get_db_block] getBBox] getDY] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set resolution [expr {$height / 1200.0}]
gui::set_display_controls "Layers/*" visible false
save_image -resolution $resolution $out/${stem}_placement.png

# Cell density
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement ShowLegend 1
save_image -resolution $resolution $out/${stem}_density.png
gui::set_display_controls "Heat Maps/Placement Density" visible false

# Congestion from a global route of the placed cells
source [file join [file dirname [info script]] routing.tcl]
global_route -congestion_report_file $out/${stem}_congestion.rpt -allow_congestion
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
save_image -resolution $resolution $out/${stem}_congestion.png
