# Top: ECO on the routed database. Each of two rounds takes out the hold
# cells that the extracted wires do not need, evens out scan_clk at the
# partitions' pins, repairs on extracted wires with no buffering against
# crosstalk, and routes what changed.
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

source [file join [file dirname [info script]] clock_gates.tcl]
swap_late_clock_gates
source [file join [file dirname [info script]] hold_cells.tcl]
remove_spare_hold_cells 10

# scan_clk at each partition's rx and tx pins against its core_clk pin, on
# the routed wires, before each round's route
source [file join [file dirname [info script]] scan_clock.tcl]
set_mode shift
set scan_inputs [scan_mux_inputs]
report_scan_gaps $scan_inputs " on the routed wires"
even_scan_clocks $scan_inputs 8.0
set_mode func
detailed_placement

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
report_hold eco_round1
remove_spare_hold_cells 10
set_mode shift
report_scan_gaps $scan_inputs " after the first round"
even_scan_clocks $scan_inputs 8.0
set_mode func
detailed_placement
repair_timing -setup -skip_buffer_removal -setup_margin 5 -repair_tns 50 -max_buffer_percent 30
repair_timing -hold -hold_margin 0 -max_buffer_percent 30
detailed_placement
global_route -allow_congestion
detailed_route -output_drc $build_dir/eco_drc.rpt -droute_time_limit 900
extract_parasitics -for_timing -ext_model_file $rc_rules
report_stage eco
report_hold eco
set_mode shift
report_scan_gaps $scan_inputs " after the ECO"
set_mode func
save_stage eco
