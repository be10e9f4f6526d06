# Synthesis of one level at the slow corner
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# Libraries: cells first for the time unit, SRAMs last
read_liberty -dont_use $::env(DONT_USE) {*}$::env(LIBS_SS)
if {[llength $::env(SYNTH_MACRO_LIBS)] > 0} {
  read_liberty {*}$::env(SYNTH_MACRO_LIBS)
}

# Sources
set rtl_options [list -top $top]
foreach parameter $::env(SYNTH_PARAMS) {
  lappend rtl_options -parameter $parameter
}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
# Clock multiplexers stay modules of their own, so that the shift
# constraints can name the cell at each tree's root (a pattern, as the
# partition has none)
set_keep_hierarchy -ports ccu_clock_mux*
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)

# Registers stay one for one with the RTL and store its polarity, so that
# the sign-off structure check and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints may source the sign-off helper from its installed folder
read_sdc -read_dir $::env(SIGNOFF_DIR) $::env(SYNTH_SDC)

# High effort: at medium the top's estimate missed the clock by 101 ps, at
# high by 43 ps, in five times the time (under five minutes)
synthesize -effort high -stages $out/stages
report_results
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/synth.v
