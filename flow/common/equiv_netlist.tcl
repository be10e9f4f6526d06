# Netlist of a level's last stage for the equivalence check: without its scan
# outputs, which the reference leaves out too, and without taps and fillers
source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/$::env(EQUIV_STAGE).odb

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
set plain_cells TAPCELL_ASAP7_75t_L
foreach flavour {L R SL} {
  lappend plain_cells FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}
write_verilog -remove_cells $plain_cells $::env(EQUIV_NETLIST)
