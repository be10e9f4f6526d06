# Views of a routed level: the abstract, and a timing view of one corner.
# Each corner needs a session of its own, or the fast view gets the slow
# clock-to-output.
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1

read_db $build_dir/final.odb
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# The views' constraints have no driving cell on the inputs, which would add
# its delay to every arc of the view
read_sdc $::env(SDC_VIEWS)
set_propagated_clock [all_clocks]

write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
