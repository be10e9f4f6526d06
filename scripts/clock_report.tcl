# Clock insertion, skew and hold slack of one level, mode and corner
source [file join [file dirname [info script]] measure.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
set stage $::env(SCRIPT_STAGE)
set_thread_count $::env(SCRIPT_THREADS)

read_layout $stage
if {[catch {read_corner_libs $corner} message]} {
  result 0 views $message
  finish
}

# The port budgets in the SDC follow the tree once one is built
if {$stage ni {floorplan place}} {
  set ::clock_tree_built 1
}
if {[catch {read_sdc [file join $root constraints $level.$mode.sdc]} message]} {
  result 0 constraints $message
  finish
}

# Parasitics: the stage's own SPEF. Only a stage before routing may go on
# estimated wires, and its figures say so.
set spef $build_dir/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics [file tail $spef]
} elseif {$stage in {floorplan place cts}} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  result 0 inputs "$spef is missing"
  finish
}
set_propagated_clock [all_clocks]

set figures [open $out_dir/clock_${level}_${mode}_$corner.txt w]
puts $figures "stage $stage [file mtime $build_dir/$stage.def]"
puts $figures "parasitics $parasitics"

# Hold slack with the constraints' own derates
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
puts $figures [format "hold %.1f %.1f" $hold_wns $hold_tns]

# Insertion is measured without the on-chip variation derates, which
# belong to the timing checks and not to the tree.
unset_timing_derate

# Rising-edge arrival at a pin, or nothing where no clock edge reaches it
proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e9} {
    return ""
  }
  return $time
}

# A pin that more than one clock reaches is counted once among the pins
# without an edge
set unclocked {}
proc latency {pin origin} {
  set time [arrival $pin]
  if {$time eq ""} {
    dict set ::unclocked [get_full_name $pin] 1
    return ""
  }
  return [expr {$time - $origin}]
}

proc stats {values} {
  if {[llength $values] == 0} {
    return {0 - - - -}
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $low $mean $high [expr {$high - $low}]]
}

proc row {name values} {
  lassign [stats $values] count low mean high spread
  if {$count == 0} {
    return [list $name 0 - - - -]
  }
  return [list $name $count [format %.1f $low] [format %.1f $mean] [format %.1f $high] [format %.1f $spread]]
}

# A generated clock counts from the port of the clock that it is derived
# from, found in the fan-in of its own source pin
proc clock_port {clock} {
  set source [lindex [get_property $clock sources] 0]
  if {![get_property $clock is_generated]} {
    return $source
  }
  set ports {}
  foreach other [all_clocks] {
    if {![get_property $other is_generated]} {
      lappend ports [get_full_name [lindex [get_property $other sources] 0]]
    }
  }
  foreach start [get_fanin -to $source -startpoints_only -flat] {
    if {[get_full_name $start] in $ports} {
      return $start
    }
  }
  error "no clock port in the fan-in of [get_full_name $source]"
}

proc db_inst {pin} {
  return [sta::sta_to_db_inst [$pin instance]]
}

# Register clock pins of each clock, measured from its source port. Macro
# clock pins (SRAMs, partitions) are taken apart below.
set rows {}
set top_core {}
set bank_registers {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set origin($name) [arrival [clock_port $clock]]
  if {$origin($name) eq ""} {
    result 0 clock_arrivals "no arrival at the source of $name"
    finish
  }
  set values {}
  set missed 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set inst [db_inst $pin]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set time [latency $pin $origin($name)]
    if {$time eq ""} {
      incr missed
      continue
    }
    lappend values $time
    if {$name eq "core_clk" && [regexp {^u_parking\.u_bank_(\d+)\.} [$inst getName] -> bank]} {
      dict lappend bank_registers $bank $time
    }
  }
  if {$name eq "core_clk"} {
    set top_core $values
  }
  if {[llength $values] + $missed == 0} {
    continue
  }
  lappend rows [concat [row "$name registers" $values] $missed]
  lassign [stats $values] count low mean high
  puts $figures "clock $name $count $low $mean $high $missed"
}

# SRAM clock pins, per bank
set srams {}
set sram_count 0
set bank_srams {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    incr sram_count
    set time [latency [get_pins [$inst getName]/clk] $origin([expr {$mode eq "func" ? "core_clk" : "scan_clk"}])]
    if {$time eq ""} {
      continue
    }
    lappend srams $time
    if {[regexp {^u_parking\.u_bank_(\d+)\.} [$inst getName] -> bank]} {
      dict lappend bank_srams $bank $time
    }
  }
}
if {$sram_count > 0} {
  lappend rows [concat [row "SRAM clock pins" $srams] [expr {$sram_count - [llength $srams]}]]
}

# Top: latency at the partition clock pins, from the top's clock ports
if {$level eq "ccu_top"} {
  set partition_pins {core_clk rx_clk tx_clk}
  foreach pin_name $partition_pins {
    set values {}
    for {set port 0} {$port < 8} {incr port} {
      set source_clock [expr {$mode eq "shift" ? "scan_clk" : ($pin_name eq "core_clk" ? "core_clk" : "pcs${port}_$pin_name")}]
      set pin_latency($port,$pin_name) [latency [get_pins u_port_$port/$pin_name] $origin($source_clock)]
      if {$pin_latency($port,$pin_name) eq ""} {
        result 0 partition_pins "no clock edge at u_port_$port/$pin_name"
        finish
      }
      lappend values $pin_latency($port,$pin_name)
    }
    lappend rows [concat [row "$pin_name partition pins" $values] 0]
  }
}

puts "$level, $mode mode, $corner corner, $stage layout, parasitics $parasitics"
puts [format "hold slack %.1f ps, total %.1f ps" $hold_wns $hold_tns]
puts ""
print_table {sinks count min mean max skew no_edge} $rows
puts ""

result [expr {[dict size $unclocked] == 0}] clock_arrivals \
  [string trim "[dict size $unclocked] clock pins without a rising clock edge [lrange [dict keys $unclocked] 0 2]"]

# Partition: core_clk skew among its own registers
if {$level eq "ccu_port" && $mode eq "func"} {
  check partition_skew {
    lassign [stats $top_core] count low mean high spread
    result [expr {$count > 0 && $spread <= 60.0}] partition_skew \
      [format "core_clk %.1f ps over %d registers, limit 60 ps" $spread $count]
  }
}

if {$level eq "ccu_top" && $mode eq "func"} {
  set partition_report $::env(FIGURES_DIR)/clock_ccu_port_func_$corner.txt
  set own {}
  check partition_report {
    set file [open $partition_report]
    set present 0
    set found {}
    foreach line [split [read $file] \n] {
      if {[lindex $line 0] eq "stage"} {
        lassign $line - partition_stage time
        set partition_def [file join [file dirname $build_dir] ccu_port $partition_stage.def]
        set present [expr {[file exists $partition_def] && [file mtime $partition_def] == $time}]
      }
      if {[lindex $line 0] eq "clock"} {
        lassign $line - name count low mean high
        dict set found $name [list $low $mean $high]
      }
    }
    close $file
    if {!$present} {
      error "$partition_report is not from a present layout of the partition"
    }
    foreach name $partition_pins {
      if {![dict exists $found $name] || ![string is double -strict [lindex [dict get $found $name] 2]]} {
        error "no $name insertion in $partition_report"
      }
    }
    set own $found
    result 1 partition_report "$partition_report, from the partition's $partition_stage layout"
  }

  if {[dict size $own] == 3} {
    set rows {}
    set worst {core_clk 0.0 rx_clk 0.0 tx_clk 0.0}
    set hierarchy $top_core
    lappend hierarchy {*}$srams
    for {set port 0} {$port < 8} {incr port} {
      set row [list u_port_$port]
      foreach name $partition_pins {
        lassign [dict get $own $name] low mean high
        set total [expr {$pin_latency($port,$name) + $high}]
        lappend row [format %.1f $pin_latency($port,$name)] [format %.1f $total]
        dict set worst $name [expr {max([dict get $worst $name], $total)}]
        if {$name eq "core_clk"} {
          lappend hierarchy [expr {$pin_latency($port,$name) + $low}] $total
        }
      }
      lappend rows $row
    }
    puts "Partition clocks: latency at the pin, and total to the partition's latest register"
    print_table {partition core_pin core_total rx_pin rx_total tx_pin tx_total} $rows
    puts ""

    result [expr {[dict get $worst core_clk] <= 650.0}] core_insertion \
      [format "core_clk port to partition registers %.1f ps at most, limit 650 ps" [dict get $worst core_clk]]
    foreach name {rx_clk tx_clk} {
      result [expr {[dict get $worst $name] <= 380.0}] [string range $name 0 1]_insertion \
        [format "%s port to partition registers %.1f ps at most, limit 380 ps" $name [dict get $worst $name]]
    }
    lassign [stats $hierarchy] count low mean high spread
    result [expr {$spread <= 120.0}] hierarchy_skew \
      [format "core_clk %.1f to %.1f ps over top registers, SRAM clock pins and partition registers, skew %.1f ps, limit 120 ps" \
        $low $high $spread]
  } else {
    foreach name {core_insertion rx_insertion tx_insertion hierarchy_skew} {
      result 0 $name "not measured without the partition's own insertion"
    }
  }

  # SRAM clock pins against the registers of their own bank
  set rows {}
  set earliest -1e9
  foreach bank [lsort -integer [dict keys $bank_srams]] {
    lassign [stats [dict get $bank_srams $bank]] - sram_low - sram_high
    set register_mean -
    set early -
    if {[dict exists $bank_registers $bank]} {
      lassign [stats [dict get $bank_registers $bank]] - - register_mean
      set early [expr {$register_mean - $sram_low}]
      set earliest [expr {max($earliest, $early)}]
      set register_mean [format %.1f $register_mean]
      set early [format %.1f $early]
    }
    lappend rows [list $bank [format %.1f $sram_low] [format %.1f $sram_high] $register_mean $early]
  }
  puts "SRAM clock pins against the mean of their bank's registers"
  print_table {bank sram_min sram_max registers_mean sram_early} $rows
  puts ""
  if {$corner eq "SS"} {
    check sram_early {
      if {[dict size $bank_srams] != 8 || [dict size $bank_registers] != 8} {
        error "[dict size $bank_srams] banks with SRAMs and [dict size $bank_registers] with registers"
      }
      result [expr {$earliest <= 50.0}] sram_early \
        [format "SRAM clock pins lead the mean of their bank registers by at most %.1f ps (below zero they lag), limit 50 ps" \
          $earliest]
    }
  }
}

# Shift: scan_clk at the three clock pins of every partition
if {$level eq "ccu_top" && $mode eq "shift"} {
  set rows {}
  set widest 0.0
  for {set port 0} {$port < 8} {incr port} {
    set times [lmap name $partition_pins {set pin_latency($port,$name)}]
    lassign [stats $times] - low - high spread
    set widest [expr {max($widest, $spread)}]
    lappend rows [list u_port_$port {*}[lmap time $times {format %.1f $time}] [format %.1f $spread]]
  }
  puts "scan_clk at the partition clock pins"
  print_table {partition core_clk rx_clk tx_clk spread} $rows
  puts ""
  result [expr {$widest <= 30.0}] scan_pin_spread \
    [format "scan_clk at a partition's three clock pins within %.1f ps, limit 30 ps" $widest]
}

close $figures
finish
