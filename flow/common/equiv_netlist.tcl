# Netlist of the placed level for the equivalence check: without its scan
# outputs, which the reference leaves out too, and without taps
source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/place.odb

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(EQUIV_NETLIST)
