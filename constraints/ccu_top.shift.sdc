# ccu_top, scan shift mode (ps, fF)

# Clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Mode
# Shift mode: scan_mode high puts scan_clk on every clock tree and holds the synchronised resets inactive.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode holds scan_en high. The flow may set scan_en_free to 1 to time scan_en as an input
# instead, so that its own paths get repair.
if {![info exists scan_en_free] || !$scan_en_free} {
  set_case_analysis 1 [get_ports scan_en]
}
# The functional clock pins reach only the clock multiplexers, which scan_mode high turns to
# scan_clk, so they are held low in shift.
set_case_analysis 0 [get_ports {core_clk ring_clk pcs*_rx_clk pcs*_tx_clk}]

source [file join [file dirname [info script]] ccu_top.common.sdc]
source /opt/signoff/sdc.tcl

# Port budgets
# The tester drives and samples every data port on scan_clk with 4 ns in and 4 ns out.
set scan_outside [at_mean_arrival scan_clk]
set input_names {pcs*_rx_valid pcs*_rx_data[*] pcs*_rx_side[*] pcs*_rx_lanes[*] xbar*_ready drain*_ready cong_vec[*] ring_in_valid ring_in_data[*] scan_in[*]}
if {[info exists scan_en_free] && $scan_en_free} {
  lappend input_names scan_en
}
set shift_inputs [get_ports $input_names]
set shift_outputs [all_outputs]
set_input_delay {*}$scan_outside -max 4000 $shift_inputs
set_input_delay {*}$scan_outside -min 0 $shift_inputs
set_output_delay {*}$scan_outside -max 4000 $shift_outputs
set_output_delay {*}$scan_outside -min 0 $shift_outputs
