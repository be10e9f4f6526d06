# One partition moved half an M3 pitch east, so its pins lie between tracks
# stage: floorplan
# fails: pin_tracks
set inst [[ord::get_db_block] findInst u_port_3]
$inst setPlacementStatus PLACED
set origin [$inst getOrigin]
$inst setOrigin [expr {[lindex $origin 0] + 18}] [lindex $origin 1]
