# Global route of the placed top, overflow allowed, for its congestion report
source [file join [file dirname [info script]] .. flow ccu_top setup.tcl]
open_stage place
global_route -allow_congestion -congestion_report_file $build_dir/groute_trial.rpt
