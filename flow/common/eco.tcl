# ECO on the routed database: hold and setup repair on extracted wires, then
# a route of what changed
source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]
set ::clock_tree_built 1
open_stage route 0

set rc_rules $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rc_rules
read_modes
report_stage eco_before
report_hold eco_before

# Inputs that still miss hold here get delay buffers before their register
# by hand. The repair does not see these misses, which a fresh reading of
# the extracted design shows: about 15 ps of delay each at SS, four at most
# per input, since a larger miss points at the clock tree instead.
set worst {}
foreach end [find_timing_paths -path_delay min -slack_max 0 -from [all_inputs] \
    -group_path_count 5000 -endpoint_path_count 1] {
  set pin [get_full_name [get_property $end endpoint]]
  set slack [get_property $end slack]
  if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
    dict set worst $pin $slack
  }
}
set padded 0
dict for {pin slack} $worst {
  set count [expr {min(4, int(ceil((5.0 - $slack) / 15.0)))}]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -load_pins [get_pins $pin] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name eco_hold -net_name eco_hold_net
    incr padded
  }
}
puts "input hold buffers $padded at [dict size $worst] registers"

# scan_en is held in both modes, so no repair has looked at its buffer tree,
# whose slew sign-off still judges. It is set free for one repair of slew
# and load.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Two rounds: the first mends hold on the extracted wires, the second wins
# back the setup that the first round's reroute cost. Setup keeps 10 ps in
# hand for that reroute.
foreach round {1 2} {
  repair_design
  repair_timing -setup -hold -setup_margin 10 -hold_margin 5 -max_buffer_percent 30
  detailed_placement

  # Sound wires are kept, and only the nets that changed are routed again
  global_route -allow_congestion
  detailed_route -output_drc $build_dir/eco_drc.rpt -droute_time_limit 1200
  extract_parasitics -for_timing -ext_model_file $rc_rules
  report_stage eco_round$round
  report_hold eco_round$round
}

report_stage eco
report_hold eco
save_stage eco
