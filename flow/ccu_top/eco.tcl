# Top: ECO on the routed database. One round of repair on extracted wires,
# with no buffering against crosstalk, then a route of what changed.
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
open_stage route 0

set rc_rules $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rc_rules
read_modes
run_hook repair_settings 1
# Delay cells for hold, as at the clock tree stage
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
report_stage eco_before
report_hold eco_before

# scan_en is held in both modes, so no repair has looked at its buffer tree,
# whose slew sign-off still judges. It is set free for one repair of slew
# and load.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Slew and load first, then setup on the worse half of the failing ends,
# keeping the buffers that hold repair put in, then hold. Setup keeps 10 ps
# in hand for the reroute.
repair_design
repair_timing -setup -skip_buffer_removal -setup_margin 10 -repair_tns 50 -max_buffer_percent 30
repair_timing -hold -hold_margin 5 -max_buffer_percent 30
detailed_placement

# Sound wires are kept, and only the nets that changed are routed again.
# Fifteen minutes: the route's own violations in the centre are not the
# ECO's to mend (run 007)
global_route -allow_congestion
detailed_route -output_drc $build_dir/eco_drc.rpt -droute_time_limit 900
extract_parasitics -for_timing -ext_model_file $rc_rules

# Second round on the new wires. The hold buffers of the first round drive
# the wires that they landed on, and into the data SRAMs' write inputs some
# weak delay cells on long wires cost over 100 ps of setup (run 011g). Setup
# is repaired again by sizing and buffering without taking out hold
# buffers, then hold is checked once more, and only changed nets reroute.
report_stage eco_round1
repair_timing -setup -skip_buffer_removal -setup_margin 5 -repair_tns 50 -max_buffer_percent 30
repair_timing -hold -hold_margin 0 -max_buffer_percent 30
detailed_placement
global_route -allow_congestion
detailed_route -output_drc $build_dir/eco_drc.rpt -droute_time_limit 900
extract_parasitics -for_timing -ext_model_file $rc_rules
report_stage eco
report_hold eco
save_stage eco
