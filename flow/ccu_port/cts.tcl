# Port partition: clock trees, then setup and hold repair in both modes
source [file join [file dirname [info script]] setup.tcl]
open_stage place

# Clock wires are estimated on M5, where the trees run
set_wire_rc -clock -layer M5

# Three trees from their pins: core_clk from the north edge, rx_clk and
# tx_clk from the south. The skew bound is half the partition's 60 ps, since
# routing and the fast corner take the rest.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_size 32 -sink_clustering_buffer BUFx8_ASAP7_75t_L -max_skew 25 -max_slew 60
set ::clock_tree_built 1
report_clocks cts_tree

# Port budgets now count from the tree's mean arrival: the constraints are
# read again for both modes, with the slow and fast corners
estimate_parasitics -placement
read_modes
repair_design
repair_timing -setup -hold -hold_margin 5 -max_buffer_percent 30
detailed_placement

estimate_parasitics -placement
report_stage cts
report_hold cts
report_utilization
check_placement
save_stage cts
