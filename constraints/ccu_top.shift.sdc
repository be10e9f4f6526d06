# ccu_top, scan shift mode (ps, fF)

# Clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# In shift scan_clk reaches every tree through its clock multiplexer, and the trees are not
# balanced to each other. Each tree gets a clock of its own at its multiplexer, so that paths
# between trees can be told apart, and each interface counts from its own tree.
proc clock_mux_output {name} {
  foreach cell [get_cells -hierarchical *] {
    if {[string match *.${name}* [get_full_name $cell]] && [string match OA222* [get_property $cell ref_name]]} {
      return [get_pins -of_objects $cell -filter "direction == output"]
    }
  }
  error "no clock multiplexer $name"
}
foreach {tree mux} {scan_core u_core_clock_mux scan_ring u_ring_clock_mux} {
  create_generated_clock -name $tree -source [get_ports scan_clk] -divide_by 1 [clock_mux_output $mux]
}
foreach port {0 1 2 3 4 5 6 7} {
  create_generated_clock -name scan_rx$port -source [get_ports scan_clk] -divide_by 1 \
    [clock_mux_output u_rx_clock_mux_$port]
  create_generated_clock -name scan_tx$port -source [get_ports scan_clk] -divide_by 1 \
    [clock_mux_output u_tx_clock_mux_$port]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Mode
# Shift mode: scan_mode high puts scan_clk on every clock tree and holds the synchronised resets inactive.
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
# The functional clock pins reach only the clock multiplexers, which scan_mode high turns to
# scan_clk, so they are held low in shift.
set_case_analysis 0 [get_ports {core_clk ring_clk pcs*_rx_clk pcs*_tx_clk}]

source [file join [file dirname [info script]] ccu_top.common.sdc]
source /opt/signoff/sdc.tcl

# Paths between trees
# All trees carry scan_clk, so paths between them are timed as one clock, with no exception.
# Scan chains pass from one tree to another only through a lockup latch, which holds the bit for
# half a period.

# Port budgets
# The tester drives and samples every data port with 4 ns in and 4 ns out, counted from the mean
# arrival of the tree behind the port: a port's receive and transmit pins on its own rx and tx
# trees, the ring on the ring tree, and the rest on the core tree.
proc shift_port_budget {clock inputs outputs} {
  set outside [at_mean_arrival $clock]
  if {[llength $inputs] > 0} {
    set_input_delay {*}$outside -max 4000 [get_ports $inputs]
    set_input_delay {*}$outside -min 0 [get_ports $inputs]
  }
  if {[llength $outputs] > 0} {
    set_output_delay {*}$outside -max 4000 [get_ports $outputs]
    set_output_delay {*}$outside -min 0 [get_ports $outputs]
  }
}
set core_inputs {xbar*_ready drain*_ready cong_vec[*] scan_in[*] scan_en}
shift_port_budget scan_core $core_inputs {xbar*_valid xbar*_data[*] xbar*_side[*] drain*_valid drain*_data[*] drain*_side[*] scan_out[*]}
shift_port_budget scan_ring {ring_in_valid ring_in_data[*]} {ring_out_*}
foreach port {0 1 2 3 4 5 6 7} {
  shift_port_budget scan_rx$port "pcs${port}_rx_valid pcs${port}_rx_data\[*\] pcs${port}_rx_side\[*\] pcs${port}_rx_lanes\[*\]" {}
  shift_port_budget scan_tx$port {} "pcs${port}_tx_credit_*"
}
