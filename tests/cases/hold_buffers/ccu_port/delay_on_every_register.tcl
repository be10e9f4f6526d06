# Hold repair that put a delay cell in front of the data pin of every register
# fails: hold_buffer_area
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set number 0
foreach inst [$block getInsts] {
  if {[regexp {^hold(\d+)$} [$inst getName] -> index]} {
    set number [expr {max($number, $index + 1)}]
  }
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set data_pin [$inst findITerm D]
  set net [$data_pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  $data_pin disconnect
  set buffer [odb::dbInst_create $block $delay_master hold$number]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block hold_net_$number]
  [$buffer findITerm Y] connect $net
  $data_pin connect $net
  incr number
}
