# Top: scan chains, timing-driven placement and repair round the partitions and SRAMs
source [file join [file dirname [info script]] setup.tcl]
open_stage floorplan

# Target density 0.15 over the utilization. The walkers, the written bits,
# the link-write lookup and the drain buffers all want the centre column, and
# at the average density they spread 150 um along the band, off the link loop.
set density [expr {[lindex [utilization] 0] + 0.15}]

# First placement only orders the scan chains
global_placement -skip_io -density $density
source [file join [file dirname [info script]] .. common scan_stitch.tcl]

run_hook place_settings
global_placement -skip_io -timing_driven -routability_driven -density $density

# A buffer at every port that switches. Ports under case analysis are
# skipped by buffer_ports, so scan_en and scan_mode get theirs by hand.
buffer_ports -inputs -outputs
source [file join [file dirname [info script]] .. common port_buffers.tcl]

estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement

estimate_parasitics -placement
report_stage place
report_utilization
run_hook place_report
check_placement
save_stage place
