# Fill, extraction and the hand-off files of a routed level
source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]
set ::clock_tree_built 1
open_stage eco 0

# Plain fillers only: they have rails and no other metal, so they can go in
# after routing. Each flavour fills next to its own kind.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement

# Database and DEF before extraction, which drops the router's patches
save_stage final
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $build_dir/final.v

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_modes
report_stage final
report_hold final
report_clocks final
report_utilization
