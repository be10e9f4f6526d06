# One scan flop's SI pin taken off its chain
# stage: place
# fails: scan_chains
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}
