# Every cell that has an SLVT twin swapped to it, as a repair left free to
# size for speed
# fails: slvt_share
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
}
