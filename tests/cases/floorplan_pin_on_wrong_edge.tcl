# Placed partition with one rx_ pin moved to the east edge

read_db $::env(OUT)/3_place.odb
set die [[ord::get_db_block] getDieArea]
set y [expr {[$die yMax] / 2000.0}]
puts "Moving rx_data\[0\] to the east edge at y = $y"
place_pin -pin_name {rx_data[0]} -layer M4 -location [list [expr {[$die xMax] / 1000.0}] $y] \
  -pin_size {0.096 0.024} -force_to_die_boundary
write_db $::env(CASE_OUT)
