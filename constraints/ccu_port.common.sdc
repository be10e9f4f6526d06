# ccu_port: derates, drivers, loads and reset bounds shared by both modes

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
# The partition's timing views are written with port_views set to 1 and no driving cell, because
# the view writer would otherwise fold the buffer's delay into every input arc.
if {![info exists port_views] || !$port_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Raw resets
# rx_rst_n and tx_rst_n are asynchronous and reach only the reset synchronisers, so each gets one
# core period as a bound on its wire and buffer delay, and removal is left to the synchronisers.
set_max_delay 740.7 -ignore_clock_latency -from [get_ports {rx_rst_n tx_rst_n}]
# Removal of the asynchronous resets is covered by the two-stage release in ccu_reset_sync.
set_false_path -hold -from [get_ports {rx_rst_n tx_rst_n}]
