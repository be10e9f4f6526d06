# A chain end of partition 7 moved from under its partition to the west edge
# stage: floorplan
# fails: pin_sides
place_pin -pin_name {scan_out[62]} -layer M4 -location {0.0 60.0} -pin_size {0.192 0.024} \
  -force_to_die_boundary
