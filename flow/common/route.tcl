# Global route, repair on routed estimates, detailed route
source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]
set ::clock_tree_built 1
open_stage cts 0
estimate_parasitics -placement
read_modes

# A route with overflow goes on to detailed routing, whose violations are
# then reported and judged at sign-off
global_route -congestion_report_file $build_dir/congestion.rpt -allow_congestion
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

# Forty minutes at most: a route that has not closed by then will not close
# by more iterations of the same placement
detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter 64 -droute_time_limit 2400
report_stage route
report_hold route
save_stage route
