# Netlist of the level's latest database for the scan flush, without taps
if {![info exists ::env(SCAN_DB)] || ![file exists $::env(SCAN_DB)]} {
  error "no database to write the scan netlist from"
}
read_db $::env(SCAN_DB)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(SCAN_NETLIST)
