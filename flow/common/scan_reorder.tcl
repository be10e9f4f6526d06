# Scan chains reordered by clock leaf, once the clock tree stands
#
# The chains are stitched by location before the tree exists, so two flops
# next to each other in a chain mostly hang under different leaf buffers,
# and the skew between those leaves, with the hold uncertainty, asks for a
# hold buffer in front of the scan input. Within each run of flops between
# two lockup latches (or a chain's input and its first latch), the flops are
# regrouped by the net at their clock pin: the groups keep the order of
# their first flops, and the flops within a group their stitched order. The
# run's last flop stays last, so the chain's end, its lockup latches and its
# clock crossings stay where the stitch put them. Only scan inputs are
# rewired; cells left driving nothing are taken out.

set block [ord::get_db_block]

proc reorder_is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# The element (flop, lockup latch or port) that drives an input pin, behind
# buffers and delay cells. An inverter on the way is refused, since the
# chain's polarity would change with a new order.
proc reorder_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $bterm]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list none ""]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[reorder_is_flop $inst] || [string match scan_lockup_* [$inst getName]]} {
      return [list element $inst]
    }
    if {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list other $inst]
  }
  return [list none ""]
}

proc reorder_scan_input {inst} {
  if {[reorder_is_flop $inst]} {
    return [$inst findITerm SI]
  }
  return [$inst findITerm D]
}

proc reorder_output_net {inst} {
  if {[reorder_is_flop $inst]} {
    return [[$inst findITerm QN] getNet]
  }
  return [[$inst findITerm Q] getNet]
}

proc reorder_remove_unloaded {net} {
  foreach bterm [$net getBTerms] {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    if {$input ne "NULL"} {
      reorder_remove_unloaded $input
    }
  }
  odb::dbNet_destroy $net
}

# Successor of each element along the chains, and the chains' first elements
set next_of {}
set heads {}
set refused 0
foreach inst [$block getInsts] {
  if {![reorder_is_flop $inst] && ![string match scan_lockup_* [$inst getName]]} {
    continue
  }
  set input [reorder_scan_input $inst]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    continue
  }
  lassign [reorder_source $input] kind source
  if {$kind eq "element"} {
    dict set next_of [$source getName] $inst
  } elseif {$kind eq "port"} {
    lappend heads $inst
  } elseif {$kind eq "other"} {
    incr refused
  }
}
if {$refused > 0} {
  error "scan reorder: $refused scan inputs behind a cell that is neither a buffer nor a chain element"
}

proc reorder_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [$net getName]
}

proc reorder_run {run} {
  # Groups by clock leaf, in the order of their first flops; the last flop stays last
  set last [lindex $run end]
  set order {}
  set members {}
  foreach inst [lrange $run 0 end-1] {
    set leaf [reorder_leaf $inst]
    if {![dict exists $members $leaf]} {
      lappend order $leaf
    }
    dict lappend members $leaf $inst
  }
  set new {}
  foreach leaf $order {
    set new [concat $new [dict get $members $leaf]]
  }
  lappend new $last
  return $new
}

proc reorder_breaks {run} {
  set breaks 0
  for {set i 1} {$i < [llength $run]} {incr i} {
    if {[reorder_leaf [lindex $run $i]] ne [reorder_leaf [lindex $run [expr {$i - 1}]]]} {
      incr breaks
    }
  }
  return $breaks
}

set chains 0
set flops 0
set before 0
set after 0
set removed_nets {}
foreach head [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $heads] {
  incr chains
  set element $head
  set run {}
  set seen 0
  while {1} {
    if {[reorder_is_flop $element]} {
      lappend run $element
    }
    set more [dict exists $next_of [$element getName]]
    if {![reorder_is_flop $element] || !$more} {
      # A run ends at a lockup latch or at the chain's last element
      if {[llength $run] > 1} {
        incr before [reorder_breaks $run]
        set new [reorder_run $run]
        incr after [reorder_breaks $new]
        # The first flop keeps the run's input net; each other flop reads the
        # output of the one before it
        set first_input [[reorder_scan_input [lindex $run 0]] getNet]
        set previous_net ""
        foreach inst $new {
          set pin [reorder_scan_input $inst]
          set old [$pin getNet]
          set want [expr {$previous_net eq "" ? $first_input : $previous_net}]
          if {$old ne $want} {
            $pin disconnect
            $pin connect $want
            if {$old ne "NULL" && $old ne $first_input} {
              lappend removed_nets [$old getName]
            }
          }
          set previous_net [reorder_output_net $inst]
        }
      }
      incr flops [llength $run]
      set run {}
    }
    if {!$more} {
      break
    }
    set element [dict get $next_of [$element getName]]
    if {[incr seen] > 1000000} {
      error "scan reorder: chain from [$head getName] does not end"
    }
  }
}
foreach name [lsort -unique $removed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    reorder_remove_unloaded $net
  }
}
puts "scan reorder: $chains chains, $flops flops, clock leaf changes along the chains $before before, $after after"
