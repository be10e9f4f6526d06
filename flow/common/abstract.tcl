# Views of the placed partition for the top: the abstract, and a timing
# view of one corner. Each corner needs a session of its own, or the fast
# view gets the slow clock-to-output.
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/place.odb

# The views' constraints have no driving cell on the inputs, which would add
# its delay to every arc of the view
read_sdc $::env(SDC_VIEWS)
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
