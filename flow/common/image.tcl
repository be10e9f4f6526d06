# Picture of a placed level, from its DEF
set build_dir $::env(BUILD_DIR)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $build_dir/place.def

# About 900 pixels along the longer side. Cells are too small to see at
# that scale, so the placement density is drawn over them, without the
# supply straps.
set die [[ord::get_db_block] getDieArea]
set width [expr {int(900.0 * min(1.0, double([$die dx]) / [$die dy]))}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} $build_dir/place.png
