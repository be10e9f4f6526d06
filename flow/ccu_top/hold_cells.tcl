# Hold cells that the routed wires do not need
#
# Hold repair on placement estimates put delay cells on the park queues'
# paths into the data SRAMs' write inputs, two or three in a row on some
# paths, where the extracted wires leave 70 ps and more of hold slack with
# them, and up to 270 ps of setup went on them (runs 013a and 014). On
# paths that miss setup, a delay cell, or a buffer that hold repair named,
# comes out where the worst hold slack through it, less its own delay,
# keeps the margin. Cells are taken one at a time, so that each is judged
# on the timing that the ones before left.
proc remove_spare_hold_cells {margin} {
  set candidates {}
  foreach cell [get_cells -filter "ref_name =~ HB*xp67_ASAP7_75t_* || full_name =~ hold*"] {
    if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      continue
    }
    set setup [get_property [get_pins -of_objects $cell -filter "direction == output"] slack_max]
    if {[string is double -strict $setup] && $setup < 0} {
      lappend candidates [list [get_full_name $cell] $setup]
    }
  }
  set removed 0
  foreach candidate [lsort -real -index 1 $candidates] {
    set cell [get_cells [lindex $candidate 0]]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set slack [get_property $output slack_min]
    set delay [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
    if {[string is double -strict $slack] && abs($slack) < 1e6 && $slack - $delay > $margin} {
      remove_buffers $cell
      incr removed
    }
  }
  puts "hold cells on late paths: [llength $candidates], taken out: $removed"
}
