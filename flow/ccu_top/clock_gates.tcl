# Clock gates whose enable misses setup take the kit's gate with the
# shortest setup time. The DC gates that sizing picks for their drive need
# 60 to 110 ps of setup at SS, the plain SLVT ones 34 to 40 ps, and each gate
# drives only the root buffer of its own tree.
proc swap_late_clock_gates {} {
  set swapped 0
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    set slack [get_property [get_pins -of_objects $gate -filter "name == ENA"] slack_max]
    if {[string is double -strict $slack] && $slack < 0 && [get_property $gate ref_name] ne "ICGx5_ASAP7_75t_SL"} {
      replace_cell $gate ICGx5_ASAP7_75t_SL
      incr swapped
    }
  }
  puts "clock gates swapped for setup: $swapped"
}
