# ccu_port, scan shift mode (ps, fF)

# Clocks
# In shift the top drives scan_clk onto all three clock pins, so one clock stands on all of them.
create_clock -name scan_clk -period 10000 [get_ports {core_clk rx_clk tx_clk}]

set_clock_uncertainty -setup 30 [get_clocks scan_clk]
# The top delivers scan_clk to the three pins within 30 ps of each other, and that spread is
# carried here as hold uncertainty on top of the usual 10 ps, because the trees inside are
# balanced to each other only by the top.
set_clock_uncertainty -hold 40 [get_clocks scan_clk]

# Mode
# Shift mode: scan_mode high holds the synchronised resets inactive.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode holds scan_en high. The flow may set scan_en_free to 1 to time scan_en as an input
# instead, so that its own paths get repair.
if {![info exists scan_en_free] || !$scan_en_free} {
  set_case_analysis 1 [get_ports scan_en]
}

source [file join [file dirname [info script]] ccu_port.common.sdc]
source /opt/signoff/sdc.tcl

# Port budgets
# The tester drives and samples every data port on scan_clk with 4 ns in and 4 ns out.
set scan_outside [at_mean_arrival scan_clk]
set input_names {rx_valid rx_data[*] rx_side[*] rx_lanes[*] core_rst_n park_ret_* park_credit run_credit egress_done_* run_end0_* run_end1_* run_accept0_* run_accept1_* rate_level[*] buffer_high scan_in[*]}
if {[info exists scan_en_free] && $scan_en_free} {
  lappend input_names scan_en
}
set shift_inputs [get_ports $input_names]
set shift_outputs [all_outputs]
set_input_delay {*}$scan_outside -max 4000 $shift_inputs
set_input_delay {*}$scan_outside -min 0 $shift_inputs
set_output_delay {*}$scan_outside -max 4000 $shift_outputs
set_output_delay {*}$scan_outside -min 0 $shift_outputs
