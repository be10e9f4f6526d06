# ccu_port, functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 740.7 [get_ports core_clk]
create_clock -name rx_clk -period 999.9 [get_ports rx_clk]
create_clock -name tx_clk -period 1000 [get_ports tx_clk]

set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks {rx_clk tx_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk rx_clk tx_clk}]

# Mode
# Functional mode: scan_mode low selects the functional clocks and releases the reset synchronisers.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: scan_en low deselects every SI pin and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]
# scan_in reaches only SI pins and lockup latches, whose value scan_en low discards, so it is held
# to keep those paths out of the functional timing and crossing search.
set_case_analysis 0 [get_ports {scan_in[*]}]

source [file join [file dirname [info script]] ccu_port.common.sdc]
source /opt/signoff/sdc.tcl

# Port budgets
# Every partition port is registered at the pin, and the delays count from the mean clock arrival
# at the partition's registers. Core inputs come from top registers over long wires, so the top is
# given 500 ps of the 740.7 ps cycle. The partition keeps 240.7 ps for its input buffer, the short
# wire to the pin register, setup (up to 48 ps for a scan flop at SS behind a slow port edge),
# 22 ps of uncertainty, and the hold delay cells that inputs with a minimum delay of zero need
# at the fast corner for the tree's own skew.
# Core outputs leave the pin register after about 120 ps (82 ps clock to output with the derate,
# plus the output buffer). The top gets 500 ps for the wire, its 5:1 bank select and setup, and the
# partition keeps 218.7 ps, enough to meet the budget before the tree is built as well.
# The receive pins see the top's 450 ps input budget plus about 70 ps of port buffer and south
# strip wire, and the transmit pins need 500 ps outside plus 40 ps for the same path at the top.
# The minimum delays let the partition hold a top register that is clocked at the same mean
# arrival, whatever the top's own delay, so the top adds hold buffers only for its own skew.

# Receive interface
set rx_outside [at_mean_arrival rx_clk]
set rx_inputs [get_ports {rx_valid rx_data[*] rx_side[*] rx_lanes[*]}]
set_input_delay {*}$rx_outside -max 520 $rx_inputs
set_input_delay {*}$rx_outside -min 100 $rx_inputs

# Transmit interface
set tx_outside [at_mean_arrival tx_clk]
set tx_outputs [get_ports {tx_credit_valid tx_credit_count[*]}]
set_output_delay {*}$tx_outside -max 540 $tx_outputs
set_output_delay {*}$tx_outside -min 0 $tx_outputs

# Core interface to the top
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n park_ret_* park_credit run_credit run_move egress_done_* run_end0_* run_end1_* run_accept0_* run_accept1_* rate_level[*] buffer_high}]
set core_outputs [get_ports {lanes[*] flit_* link_* run_valid run_queue[*] run_head[*] run_length[*] run_stream run_tail run_tail_side[*]}]
set_input_delay {*}$core_outside -max 500 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 500 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Scan outputs
# Until the flow stitches the chains and ends each in a scan_lockup_* latch, scan_out is tied low
# and has no path to bound.
if {[llength [get_cells -quiet scan_lockup_*]] > 0} {
  # scan_out carries no functional data, but its end latch switches, so one core period bounds it.
  set_max_delay 740.7 -ignore_clock_latency -to [get_ports {scan_out[*]}]
}

# Clock domain crossings
# rx, tx and core clocks are asynchronous. Each crossing ends in a synchroniser, or in a FIFO word or
# held lane state that a synchronised pointer or handshake qualifies. One core period bounds the skew
# between the bits of a Gray count or a held word, and hold is not checked across the boundary.

# rx to core: Gray write pointer, FIFO words read at the head, lane state handshake
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
# rx to core: hold is not checked across asynchronous clocks
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
# core to rx: lane state acknowledge
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
# core to rx: hold is not checked across asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
# core to tx: Gray pop count for the credit return
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
# core to tx: hold is not checked across asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]

# Scan lockup latches
if {[llength [get_cells -quiet scan_lockup_*]] > 0} {
  # A lockup latch drives only the next flop's SI pin, which scan_en low deselects in this mode, but
  # a latch on one tree feeding a flop on another is timed as a crossing. One core period bounds it.
  set_max_delay 740.7 -ignore_clock_latency -from [get_cells scan_lockup_*]
  # Scan lockup latches: no functional data, so hold into SI is checked in shift mode only
  set_false_path -hold -from [get_cells scan_lockup_*]
}
