# Picture of a finished level, from its DEF: signal wiring over the macros
set build_dir $::env(BUILD_DIR)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $build_dir/final.def

# About 900 pixels along the longer side, without the supply straps
set die [[ord::get_db_block] getDieArea]
set width [expr {int(900.0 * min(1.0, double([$die dx]) / [$die dy]))}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/final.png
