# ccu_top: derates, drivers, loads and reset bounds shared by both modes

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they take 10% where the cells take 5%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Drivers and loads
# The top's timing views are written with top_views set to 1 and no driving cell, so that they
# count from the pins and chip integration's own drivers apply.
if {![info exists top_views] || !$top_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Raw resets
# core_rst_n and ring_rst_n are asynchronous and reach only reset synchronisers at the top. One
# core period bounds their wire and buffer delay, and removal is left to the synchronisers.
set_max_delay 740.7 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# Removal of core_rst_n and ring_rst_n is covered by the two-stage release in ccu_reset_sync.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
# The receive and transmit resets pass straight to the partitions, which synchronise them. They
# are bounded at the partition pins by the same core period.
set_max_delay 740.7 -ignore_clock_latency -to [get_pins {u_port_*/rx_rst_n u_port_*/tx_rst_n}]
# Removal at the partition pins is covered by the partitions' own reset synchronisers.
set_false_path -hold -to [get_pins {u_port_*/rx_rst_n u_port_*/tx_rst_n}]
