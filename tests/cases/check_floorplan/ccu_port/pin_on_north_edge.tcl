# A receive data pin moved from the south edge to the north edge
# stage: floorplan
# fails: pin_sides
set die [[ord::get_db_block] getDieArea]
set top [expr {double([$die yMax]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
place_pin -pin_name {rx_data[0]} -layer M5 -location [list 10.0 $top] -pin_size {0.024 0.192} \
  -force_to_die_boundary
