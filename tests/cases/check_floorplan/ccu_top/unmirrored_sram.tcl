# The west data SRAM of bank 2 left unmirrored, with its pins away from the channel
# stage: floorplan
# fails: sram_band
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_bank_2.u_data_lo* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}
