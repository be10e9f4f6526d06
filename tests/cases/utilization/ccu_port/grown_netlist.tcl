# A netlist about a tenth larger than the one the floorplan was sized for
# fails: floorplan_utilization
set block [ord::get_db_block]
set flop_master [[ord::get_db] findMaster DFFHQNx3_ASAP7_75t_L]
for {set index 0} {$index < 2500} {incr index} {
  odb::dbInst_create $block $flop_master grown_$index
}
