# Scan chains stitched by location, after a first global placement
#
# Flops are grouped by the functional clock that reaches them, taken in a
# serpentine over horizontal bands, and the groups are laid end to end and
# cut into equal chains. A DLLx1 lockup latch, clocked like the flop before
# it, stands where a chain passes from one clock's tree to another's, and at
# the end of every chain, where the chain leaves the level. SDFHx* has only
# QN, so every flop inverts the shifted data.

set chain_count 8
set band_height 5.4

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

# Chain ports: the scan ports that the netlist leaves unused. At the top the
# others already join the partitions' chains.
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Cells that tie a net to a constant: a tie cell, possibly behind buffers
proc tie_cells {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      return [list $driver]
    }
    if {[string match BUF* $master]} {
      set upstream [[$driver findITerm A] getNet]
      if {$upstream ne "NULL"} {
        set cells [tie_cells $upstream]
        if {[llength $cells] > 0} {
          return [linsert $cells 0 $driver]
        }
      }
    }
    return {}
  }
  return {}
}

proc port_index {name} {
  regexp {\[(\d+)\]$} $name -> index
  return $index
}

set scan_inputs {}
set scan_outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[string match {scan_in\[*\]} $name]} {
    if {$net eq "NULL" || [net_loads $net] == 0} {
      lappend scan_inputs $bterm
    }
  } elseif {[string match {scan_out\[*\]} $name]} {
    if {$net eq "NULL" || [llength [tie_cells $net]] > 0} {
      lappend scan_outputs $bterm
    }
  }
}
set scan_inputs [lsort -command {apply {{a b} {
  expr {[port_index [$a getName]] - [port_index [$b getName]]}}}} $scan_inputs]
set scan_outputs [lsort -command {apply {{a b} {
  expr {[port_index [$a getName]] - [port_index [$b getName]]}}}} $scan_outputs]
if {[llength $scan_inputs] != $chain_count || [llength $scan_outputs] != $chain_count} {
  error "found [llength $scan_inputs] free scan inputs and [llength $scan_outputs] free scan outputs, want $chain_count"
}

# Functional clock of each flop
set clock_of {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {![dict exists $clock_of [$inst getName]]} {
      dict set clock_of [$inst getName] [get_name $clock]
    }
  }
}

# Serpentine order within each clock
set flops_of {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set clock none
  if {[dict exists $clock_of $name]} {
    set clock [dict get $clock_of $name]
  }
  lassign [$inst getLocation] x y
  set band [expr {int($y / ($band_height * $dbu))}]
  set along [expr {$band % 2 ? -$x : $x}]
  dict lappend flops_of $clock [list $band $along $inst]
}
# Receive clocks, then core, then transmit and the rest, so that a chain
# crosses between trees only from rx to core and from core onwards, the
# directions that the functional constraints bound. A lockup path the other
# way would be timed as a synchronous path between unrelated clocks.
proc clock_rank {clock} {
  if {[string match *rx_clk $clock]} {
    return 0
  } elseif {$clock eq "core_clk"} {
    return 1
  } elseif {[string match *tx_clk $clock]} {
    return 2
  }
  return 3
}
set clocks [lsort -command {apply {{a b} {
  expr {[clock_rank $a] - [clock_rank $b]}}}} [lsort [dict keys $flops_of]]]
set order {}
foreach clock $clocks {
  foreach entry [lsort -integer -index 1 [lsort -integer -index 0 [dict get $flops_of $clock]]] {
    lappend order [list [lindex $entry 2] $clock]
  }
}
set flop_count [llength $order]
set chain_length [expr {($flop_count + $chain_count - 1) / $chain_count}]

# A synchroniser's first stage samples another clock's flop. No chain may end
# on one, since the scan output would then carry a crossing.
proc first_stage {inst clock} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set name [$driver getName]
    if {[string match SDFH* [[$driver getMaster] getName]] && [dict exists $::clock_of $name] \
        && [dict get $::clock_of $name] ne $clock} {
      return 1
    }
  }
  return 0
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Take away a constant net that nothing reads any more, with the cells that
# drive only it
proc remove_unloaded {net} {
  if {[net_loads $net] > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_unloaded $input
    }
  }
  odb::dbNet_destroy $net
}

proc add_lockup {name data_net clock_net near} {
  set latch [odb::dbInst_create $::block $::lockup_master $name]
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect $clock_net
  set out [odb::dbNet_create $::block ${name}_q]
  [$latch findITerm Q] connect $out
  lassign [$near getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $out
}

set lockups 0
set report {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $order [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
  if {[llength $members] == 0} {
    error "scan chain $chain is empty"
  }

  # Move the last flop that is not a first stage to the end
  for {set last [expr {[llength $members] - 1}]} {$last >= 0} {incr last -1} {
    lassign [lindex $members $last] inst clock
    if {![first_stage $inst $clock]} {
      break
    }
  }
  if {$last < 0} {
    error "scan chain $chain holds only synchroniser first stages"
  }
  set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

  set input [lindex $scan_inputs $chain]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_chain_${chain}_in"]
    $input connect $previous
  }
  set previous_clock ""
  set previous_inst ""
  set crossings 0
  foreach member $members {
    lassign $member inst clock
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set previous [add_lockup "scan_lockup_${chain}_$crossings" $previous \
        [[$previous_inst findITerm CLK] getNet] $previous_inst]
      incr crossings
      incr lockups
    }
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
    set previous_clock $clock
    set previous_inst $inst
  }

  # Lockup latch at the chain's end, then the scan output
  set last_out [add_lockup "scan_lockup_${chain}_end" $previous \
    [[$previous_inst findITerm CLK] getNet] $previous_inst]
  incr lockups
  set output [lindex $scan_outputs $chain]
  set tied [$output getNet]
  $output disconnect
  $output connect $last_out
  if {$tied ne "NULL"} {
    remove_unloaded $tied
  }
  lappend report [format "chain %d %s to %s: %d flops, %d crossings, ends on %s (%s)" \
    $chain [$input getName] [$output getName] [llength $members] $crossings \
    [$previous_inst getName] $previous_clock]
}

global_connect
puts "scan chains $chain_count, flops $flop_count, lockup latches $lockups"
foreach line $report {
  puts $line
}
