# ccu_top, functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 740.7 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
for {set port 0} {$port < 8} {incr port} {
  create_clock -name pcs${port}_rx_clk -period 999.9 [get_ports pcs${port}_rx_clk]
  create_clock -name pcs${port}_tx_clk -period 1000 [get_ports pcs${port}_tx_clk]
}

set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks {ring_clk pcs*_rx_clk pcs*_tx_clk}]
set_clock_uncertainty -hold 10 [all_clocks]

# Mode
# Functional mode: scan_mode low selects the functional clocks and releases the reset synchronisers.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: scan_en low deselects every SI pin and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]
# scan_in reaches only SI pins and lockup latches, whose value scan_en low discards, so it is held
# to keep those paths out of the functional timing and crossing search.
set_case_analysis 0 [get_ports {scan_in[*]}]
# scan_clk reaches only the clock multiplexers, which scan_mode low turns to the functional clocks,
# so it is held low in functional mode.
set_case_analysis 0 [get_ports scan_clk]

source [file join [file dirname [info script]] ccu_top.common.sdc]
source /opt/signoff/sdc.tcl

# PCS receive and transmit, one clock pair per port
for {set port 0} {$port < 8} {incr port} {
  set rx_outside [at_mean_arrival pcs${port}_rx_clk]
  set rx_inputs [get_ports "pcs${port}_rx_valid pcs${port}_rx_data\[*\] pcs${port}_rx_side\[*\] pcs${port}_rx_lanes\[*\]"]
  set_input_delay {*}$rx_outside -max 450 $rx_inputs
  set_input_delay {*}$rx_outside -min 100 $rx_inputs

  set tx_outside [at_mean_arrival pcs${port}_tx_clk]
  set tx_outputs [get_ports "pcs${port}_tx_credit_valid pcs${port}_tx_credit_count\[*\]"]
  set_output_delay {*}$tx_outside -max 500 $tx_outputs
  set_output_delay {*}$tx_outside -min 0 $tx_outputs
}

# Crossbar egress and drain streams
set core_outside [at_mean_arrival core_clk]
set stream_outputs [get_ports {xbar*_valid xbar*_data[*] xbar*_side[*] drain*_valid drain*_data[*] drain*_side[*]}]
set stream_ready [get_ports {xbar*_ready drain*_ready}]
set_output_delay {*}$core_outside -max 400 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs
set_input_delay {*}$core_outside -max 330 $stream_ready
set_input_delay {*}$core_outside -min 40 $stream_ready

# Congestion vector
set_input_delay {*}$core_outside -max 370 [get_ports {cong_vec[*]}]
set_input_delay {*}$core_outside -min 60 [get_ports {cong_vec[*]}]

# Register ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Scan outputs
# scan_out[63:0] come straight from the partitions' chain ends. The top's own chains end on
# scan_out[71:64] only once the flow has stitched them, each behind a scan_lockup_* latch, and
# until then those bits are tied low.
set chain_outputs {}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend chain_outputs "scan_out\[$bit\]"
}
if {[llength [get_cells -quiet scan_lockup_*]] > 0} {
  set chain_outputs {scan_out[*]}
}
# scan_out carries no functional data, but its chain ends switch, so one core period bounds it.
set_max_delay 740.7 -ignore_clock_latency -to [get_ports $chain_outputs]

# Clock domain crossings
# ring_clk and core_clk are asynchronous. The ring node hands each access to the core domain by a
# request and acknowledge through synchronisers, with the address and data held stable meanwhile.
# One core period bounds the skew between held bits, and hold is not checked across the boundary.

# ring to core: request, and the held write flag, address and data
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# ring to core: hold is not checked across asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# core to ring: acknowledge and the held response word
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# core to ring: hold is not checked across asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Scan lockup latches
if {[llength [get_cells -quiet scan_lockup_*]] > 0} {
  # A lockup latch drives only the next flop's SI pin, which scan_en low deselects in this mode, but
  # a latch on one tree feeding a flop on another is timed as a crossing. One core period bounds it.
  set_max_delay 740.7 -ignore_clock_latency -from [get_cells scan_lockup_*]
  # Scan lockup latches: no functional data, so hold into SI is checked in shift mode only
  set_false_path -hold -from [get_cells scan_lockup_*]
}
