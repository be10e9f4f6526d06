# Netlist of the placed level for the scan flush, without taps
read_db $::env(BUILD_DIR)/place.odb
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(SCAN_NETLIST)
