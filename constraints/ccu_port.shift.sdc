# ccu_port, scan shift mode (ps, fF)

# Clocks
# In shift the top drives scan_clk onto all three clock pins, within 30 ps of each other. Each pin
# gets a clock of the same waveform, so that each interface counts from the mean arrival of its
# own tree, and the spread between pins is held as 30 ps of extra hold uncertainty on the paths
# from one tree to another. The three are one clock at the top, so they are timed together.
create_clock -name scan_clk -period 10000 [get_ports core_clk]
create_clock -name scan_clk_rx -period 10000 [get_ports rx_clk]
create_clock -name scan_clk_tx -period 10000 [get_ports tx_clk]
set shift_clocks [get_clocks {scan_clk scan_clk_rx scan_clk_tx}]

set_clock_uncertainty -setup 30 $shift_clocks
set_clock_uncertainty -hold 10 $shift_clocks
foreach from {scan_clk scan_clk_rx scan_clk_tx} {
  foreach to {scan_clk scan_clk_rx scan_clk_tx} {
    if {$from ne $to} {
      set_clock_uncertainty -hold 40 -from [get_clocks $from] -to [get_clocks $to]
    }
  }
}

# Mode
# Shift mode: scan_mode high holds the synchronised resets inactive.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode holds scan_en high. The case goes on the scan flops' SE pins and not on the port,
# because at a clock gate's SE pin it takes away the gate's rising clock arc, and the registers
# behind the gate would have no clock in shift. scan_en itself is timed as a core input into the
# gates. The flow may set scan_en_free to 1 to time it into the flops as well, so that those paths
# get repair. Before scan insertion there are no scan flops to hold.
if {![info exists scan_en_free] || !$scan_en_free} {
  set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]
  if {[llength $scan_flops] > 0} {
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
  }
}

source [file join [file dirname [info script]] ccu_port.common.sdc]
source /opt/signoff/sdc.tcl

# Port budgets
# The tester drives and samples every data port with 4 ns in and 4 ns out, counted from the mean
# arrival of the tree behind the port: rx and tx ports on their trees, the rest on the core tree.
set rx_inputs {rx_valid rx_data[*] rx_side[*] rx_lanes[*]}
set core_inputs {core_rst_n park_ret_* park_credit run_credit run_move egress_done_* run_end0_* run_end1_* run_accept0_* run_accept1_* rate_level[*] buffer_high scan_in[*] scan_en}
set tx_outputs {tx_credit_valid tx_credit_count[*]}
set core_outputs {}
foreach port [all_outputs] {
  if {![string match tx_credit* [get_name $port]]} {
    lappend core_outputs $port
  }
}

foreach {clock inputs outputs} [list scan_clk [get_ports $core_inputs] $core_outputs \
    scan_clk_rx [get_ports $rx_inputs] {} scan_clk_tx {} [get_ports $tx_outputs]] {
  set outside [at_mean_arrival $clock]
  if {[llength $inputs] > 0} {
    set_input_delay {*}$outside -max 4000 $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs] > 0} {
    set_output_delay {*}$outside -max 4000 $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}
