# Top: views and settings of every stage
source [file join [file dirname [info script]] .. common setup.tcl]

set top_name ccu_top

# Routing M1 to M7, clocks from M4 up. The partitions stop at M5, so M6 and
# M7 are the only layers over them.
proc level_settings {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}
