# Global route, repair on routed estimates, detailed route
source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]
set ::clock_tree_built 1
open_stage cts 0
estimate_parasitics -placement
read_modes

global_route -congestion_report_file $build_dir/congestion.rpt
estimate_parasitics -global_routing
report_stage groute

# Repair with the routes' parasitics, then route what moved again
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin 5 -max_buffer_percent 30
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_stage groute_repair
report_hold groute_repair
save_stage groute

detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter 64
report_stage route
report_hold route
save_stage route
