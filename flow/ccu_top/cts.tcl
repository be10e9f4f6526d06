# Top: clock trees with the partitions' insertion and a scan_clk tree to the
# clock multiplexers, then setup and hold repair in both modes
source [file join [file dirname [info script]] setup.tcl]
open_stage place
set block [ord::get_db_block]

set_wire_rc -clock -layer M5

# The SRAM clock pins stay on the tree, which puts them on a branch of their
# own. Tapping them by hand from the leaf nets beside their banks left them
# later than their registers, so the builder's branch is kept and its
# arrival is measured by the clock report.

# Each partition clock pin is a sink with its own insertion from the
# partition's timing view, so the builder balances the top's registers to
# the partition's registers, not to its pins
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_size 32 -sink_clustering_buffer BUFx8_ASAP7_75t_L -max_skew 30 -max_slew 60
set ::clock_tree_built 1

report_clocks cts_tree

# scan_clk reaches the eighteen clock multiplexers over the whole die. In
# shift it gets a tree of its own from its port buffer to their scan inputs,
# balanced at the multiplexers; the trees behind them stay as built.
set_mode shift
read_constraints $::env(SDC_SHIFT)
set scan_port_net [[$block findBTerm scan_clk] getNet]
set scan_net {}
foreach iterm [$scan_port_net getITerms] {
  if {[$iterm isInputSignal]} {
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal]} {
        set scan_net [[$output getNet] getName]
      }
    }
  }
}
if {$scan_net eq {}} {
  error "no buffer behind the scan_clk port"
}
clock_tree_synthesis -clk_nets $scan_net -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -max_slew 60

# scan_clk at the partitions' clock pins: the core_clk pin comes up to
# 161.6 ps after the rx and tx pins at SS (run 008e). Buffers go in front of
# the scan input of each rx and tx multiplexer until its pin is within 10 ps
# of the partition's core_clk pin on placement estimates. On the routed
# wires they stood up to 36 ps apart again (run 014), so the ECO evens them
# out once more on extracted wires.
source [file join [file dirname [info script]] scan_clock.tcl]
estimate_parasitics -placement
set scan_inputs [scan_mux_inputs]
join_scan_mux_inputs $scan_inputs
report_scan_gaps $scan_inputs ""
set scan_delay_buffers 0
for {set round 0} {$round < 10} {incr round} {
  set added 0
  dict for {key gap} [scan_clock_gaps $scan_inputs] {
    if {$gap > 10.0} {
      set count [expr {$round == 0 ? max(1, int(($gap - 10.0) / 30.0)) : 1}]
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $scan_delay_cell -load_pins [get_pins [dict get $scan_inputs $key]] \
          -buffer_name scan_clock_delay -net_name scan_clock_delay_net
      }
      incr added $count
    }
  }
  incr scan_delay_buffers $added
  if {$added == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
report_scan_gaps $scan_inputs " after the delay"
puts "scan_clk delay buffers: $scan_delay_buffers"

# The chains, stitched by location before the tree, hung 33,069 of their
# 36,648 scan inputs on another leaf than the flop before them, and hold
# repair put 31,768 buffers on those inputs (run 010c). Now that the leaves
# stand, each run of a chain between lockup latches is regrouped by leaf.
source [file join [file dirname [info script]] .. common scan_reorder.tcl]

estimate_parasitics -placement
read_modes

# Hold repair at the top pads the partitions' rx pins (the partition's own
# rx insertion sits in its views' hold times) and the scan chains' SI
# inputs. The kit's delay cells HB1xp67 to HB4xp67 give several times the
# delay of a BUFx2 for their area; the platform's *xp* pattern bars them
# with its weak gates, so they are let back in here.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set sram_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] -filter "direction == input"]
report_checks -path_delay min_max -to $sram_pins -group_path_count 5 -format full_clock_expanded \
  -digits 1 > $build_dir/cts_sram.rpt
repair_design
repair_timing -setup
source [file join [file dirname [info script]] clock_gates.tcl]
swap_late_clock_gates

# Hold is repaired after setup, asking for 60 ps of setup in hand. Delay
# cells still land on the park queues' paths into the data SRAMs here, two
# or three in a row, where the routed wires do not need them (runs 013a and
# 014), and the ECO takes those out again.
repair_timing -hold -hold_margin 5 -setup_margin 60 -max_buffer_percent 30
detailed_placement

estimate_parasitics -placement
report_stage cts
report_hold cts
report_utilization
check_placement
save_stage cts
