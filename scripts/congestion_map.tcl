# Congestion map

source flow/setup.tcl
set database [expr {[info exists ::env(MAP_DB)] ? $::env(MAP_DB) : "$build_dir/3_place.odb"}]
set picture [expr {[info exists ::env(MAP_PNG)] ? $::env(MAP_PNG) : "$build_dir/3_place_congestion.png"}]
load_design $database

# Show the placer's congestion estimate over the cells alone
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
gui::set_heatmap RUDY rebuild
gui::fit

# Save the whole die
set die [[ord::get_db_block] getDieArea]
set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
save_image -area [list 0 0 [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]] -width 640 $picture
puts "congestion: wrote $picture"
exit
