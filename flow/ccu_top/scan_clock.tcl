# scan_clk at the partitions' clock pins
#
# Behind the clock multiplexers scan_clk reaches a partition's rx_clk and
# tx_clk pins over the small rx and tx trees, and its core_clk pin over the
# whole core tree, while the partition's shift paths between its trees want
# the three within 30 ps. Buffers in front of the scan inputs of each rx and
# tx multiplexer delay the first two. Synthesis builds each multiplexer as
# one OA222 with scan_clk on two of its inputs (the select term and the
# consensus term), and both take the delayed clock. With one of them left
# on the undelayed net, the pin could rise up to 160 ps early whenever the
# functional clock was high, the timing took that earliest edge, and the
# flat shift timing missed hold by 83 ps at SS inside the partitions (run
# 014a); with both delayed, no partition end misses it (run 014g).

set scan_delay_cell BUFx4_ASAP7_75t_L

proc rise_arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e9} {
    return ""
  }
  return $time
}

# The inputs of each rx and tx multiplexer that scan_clk reaches, by side
# and port
proc scan_mux_inputs {} {
  set inputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {u_(rx|tx)_clock_mux_(\d)/} [$inst getName] -> side port]
        || ![string match OA222* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      foreach start [get_fanin -to $pin -startpoints_only -flat] {
        if {[get_full_name $start] eq "scan_clk"} {
          dict lappend inputs $side$port [get_full_name $pin]
        }
      }
    }
  }
  if {[dict size $inputs] != 16} {
    error "found the scan_clk inputs of [dict size $inputs] of the 16 rx and tx clock multiplexers"
  }
  dict for {key pins} $inputs {
    if {[llength $pins] != 2} {
      error "scan_clk reaches [llength $pins] inputs of the $key clock multiplexer, not 2"
    }
  }
  return $inputs
}

# The tree builder may hang a multiplexer's two scan inputs on two leaves
# of the scan_clk tree; the second goes over to the first one's net, so that
# one chain of delay buffers can drive both.
proc join_scan_mux_inputs {inputs} {
  set block [ord::get_db_block]
  set moved 0
  dict for {key pins} $inputs {
    set iterms {}
    foreach pin $pins {
      set split [string last / $pin]
      lappend iterms [[$block findInst [string range $pin 0 [expr {$split - 1}]]] \
        findITerm [string range $pin [expr {$split + 1}] end]]
    }
    set net [[lindex $iterms 0] getNet]
    foreach iterm [lrange $iterms 1 end] {
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
        incr moved
      }
    }
  }
  puts "multiplexer scan inputs moved to their partner's leaf: $moved"
}

# How far each rx and tx pin is ahead of its partition's core_clk pin
proc scan_clock_gaps {inputs} {
  set gaps {}
  dict for {key pins} $inputs {
    regexp {(rx|tx)(\d)} $key -> side port
    set core [rise_arrival [get_pins u_port_$port/core_clk]]
    set own [rise_arrival [get_pins u_port_$port/${side}_clk]]
    if {$core eq "" || $own eq ""} {
      error "no clock edge at the clock pins of u_port_$port in shift"
    }
    dict set gaps $key [expr {$core - $own}]
  }
  return $gaps
}

proc report_scan_gaps {inputs label} {
  dict for {key gap} [scan_clock_gaps $inputs] {
    regexp {(rx|tx)(\d)} $key -> side port
    puts [format "u_port_%s %s_clk %.1f ps ahead of core_clk in shift%s" $port $side $gap $label]
  }
}

# The delay buffers standing in front of one multiplexer input, nearest
# first. The multiplexers sit in modules of their own, so the chain is
# followed on the flat nets of the database.
proc scan_delay_chain {input} {
  set block [ord::get_db_block]
  set split [string last / $input]
  set iterm [[$block findInst [string range $input 0 [expr {$split - 1}]]] \
    findITerm [string range $input [expr {$split + 1}] end]]
  set chain {}
  while 1 {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match *scan_clock_delay* [$driver getName]]} {
      return $chain
    }
    lappend chain [$driver getName]
    set iterm [$driver findITerm A]
  }
}

# On routed wires: delay buffers are added or taken out in front of each
# multiplexer, by the delay of one standing buffer, where its pin is more
# than the limit away from the partition's core_clk pin at the slow corner.
# Run in shift mode.
proc even_scan_clocks {inputs limit} {
  global scan_delay_cell
  set step ""
  dict for {key pins} $inputs {
    set chain [scan_delay_chain [lindex $pins 0]]
    if {[llength $chain] > 0} {
      set buffer [lindex $chain 0]
      set step [expr {[rise_arrival [get_pins $buffer/Y]] - [rise_arrival [get_pins $buffer/A]]}]
      break
    }
  }
  if {$step eq "" || $step <= 0} {
    error "no delay buffer in front of the clock multiplexers to measure"
  }
  puts [format "one scan_clk delay buffer: %.1f ps" $step]
  set added 0
  set removed 0
  dict for {key gap} [scan_clock_gaps $inputs] {
    set pins [dict get $inputs $key]
    if {$gap > $limit} {
      set count [expr {max(1, round($gap / $step))}]
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $scan_delay_cell -load_pins [get_pins $pins] \
          -buffer_name scan_clock_delay -net_name scan_clock_delay_net
      }
      incr added $count
    } elseif {$gap < -$limit} {
      set chain [scan_delay_chain [lindex $pins 0]]
      set count [expr {min([llength $chain], max(1, round(-$gap / $step)))}]
      if {$count > 0} {
        remove_buffers [get_cells [lrange $chain 0 [expr {$count - 1}]]]
        incr removed $count
      }
    }
  }
  puts "scan_clk delay buffers added $added, taken out $removed"
}
