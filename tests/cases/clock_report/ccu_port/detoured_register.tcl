# One core_clk register clocked through a chain of eight buffers, as if the
# tree had left it on a long detour
# mode: func
# corner: SS
# fails: partition_skew
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {[string match u_voq.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set register $inst
    break
  }
}
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$register getLocation] x y
for {set stage 0} {$stage < 8} {incr stage} {
  set buffer [odb::dbInst_create $block $buffer_master detour_$stage]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block detour_net_$stage]
  [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
