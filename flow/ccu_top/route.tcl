# Top: global route, then detailed route without repair between them.
# Repair on the global routes' estimates spent hundreds of thousands of
# buffers on nets that detour round the centre column (run 007); the top's
# setup and hold are mended on extracted wires in its ECO stage instead.
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
open_stage cts 0
estimate_parasitics -placement
read_modes
run_hook repair_settings 1

global_route -congestion_report_file $build_dir/congestion.rpt -allow_congestion
estimate_parasitics -global_routing
report_stage groute
report_hold groute
save_stage groute

# Thirty minutes at most: the centre of the logic band asks for more tracks
# than it has (run 007), and a longer route of the same placement does not
# mend that
detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter 64 -droute_time_limit 1800
report_stage route
report_hold route
save_stage route
