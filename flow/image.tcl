# Layout picture of a level

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
read_db $::env(OUT)/$stage.odb
set die [[ord::get_db_block] getDieArea]
puts "Drawing [llength [[ord::get_db_block] getInsts]] instances"
gui::fit

# Show cells, macros and pins; hide the supply grid, which covers the cells
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/M5" visible false
gui::set_display_controls "Layers/M6" visible false
gui::set_display_controls "Layers/M7" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Misc/Scale bar" visible true
set area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]
save_image -area $area -width 2000 $::env(OUT)/$stage.png
exit
