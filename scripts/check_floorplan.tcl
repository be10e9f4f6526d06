# Holds a level's floorplan or placement, and the flow's settings, to the
# plan's floorplan and scan targets. Reads the stage's DEF; each check prints
# one PASS or FAIL line, and any failure, or a check that can't run, ends
# the script with exit code 1.
#
#   LEVEL, BUILD_DIR, CHECK_STAGE (floorplan or place), TECH_LEF, CELL_LEFS,
#   MACRO_LEFS, LIBS_SS, MACRO_LIBS, SDC_FUNC; CHECK_CASE names a script that
#   damages the design first, for the check's own test cases.
#
# A failure that scripts/open_items lists as floorplan_<level>_<check> still
# prints its FAIL line, and is named again as a listed open item, but does
# not by itself fail the script. Under CHECK_CASE nothing counts as listed.

set level $::env(LEVEL)
set stage $::env(CHECK_STAGE)
set build_dir $::env(BUILD_DIR)
set script_dir [file dirname [file normalize [info script]]]
set root [file dirname $script_dir]
source [file join $root flow common plan.tcl]
if {$level eq "ccu_top"} {
  source [file join $root flow ccu_top band.tcl]
}

set passed 0
set failed 0
set failed_names {}
proc result {ok name detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    lappend ::failed_names $name
    puts "FAIL $name: $detail"
  }
}

# A check that stops with an error counts as failed
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    result 0 $name "could not run: $message"
  }
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $build_dir/$stage.def
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
set tolerance 0.01

# Routing layers: the flow's settings and every pin against the limits
set limits [read [open [file join $root signoff $level.limits.toml]]]
regexp {top_layer\s*=\s*"(M\d)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(M\d)"} $limits -> supply_layer
set setup [read [open [file join $root flow $level setup.tcl]]]
check routing_layers {
  regexp {set_routing_layers -signal M\d-(M\d) -clock M\d-(M\d)} $setup -> signal_top clock_top
  result [expr {$signal_top eq $top_layer && $clock_top eq $top_layer}] routing_layers \
    "flow routes signals to $signal_top and clocks to $clock_top, limit $top_layer"
}

proc layer_number {name} {
  regexp {M(\d+)} $name -> number
  return $number
}

check pin_layers {
  set high {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[layer_number $layer] > [layer_number $top_layer]} {
          lappend high "[$bterm getName] on $layer"
        }
      }
    }
  }
  result [expr {[llength $high] == 0}] pin_layers \
    "[llength $high] signal pins above $top_layer [lrange $high 0 4]"
}

check supply {
  set wrong {}
  set top_seen 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          continue
        }
        set number [layer_number [$layer getName]]
        if {$number > [layer_number $supply_layer]} {
          lappend wrong "[$net getName] on [$layer getName]"
        }
        if {$number == [layer_number $supply_layer]} {
          set top_seen 1
        }
      }
    }
  }
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          lappend pins [[$box getTechLayer] getName]
        }
      }
    }
  }
  set pin_layers [lsort -unique $pins]
  result [expr {[llength $wrong] == 0 && $top_seen && $pin_layers eq $supply_layer}] supply \
    "grid up to $supply_layer, supply pins on {$pin_layers}, [llength $wrong] wires above"
}

# Utilization by the plan's definition: cells and SRAMs over the core less
# the partitions' footprints. At the top the floorplan sizes the logic band
# on the area without the channels and the south strip, which are kept for
# repeaters, so that share is held to the target and the plan's figure only
# to its upper bound.
proc utilization {} {
  global plan
  set cells 0.0
  set srams 0.0
  set partitions 0.0
  set part_height 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] eq "ccu_port"} {
      set partitions [expr {$partitions + $area}]
      set part_height [um [$master getHeight]]
    } elseif {[$master isBlock]} {
      set srams [expr {$srams + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core_width [um [$::core dx]]
  set free [expr {$core_width * [um [$::core dy]] - $partitions}]
  set kept 0.0
  if {$partitions > 0} {
    set kept [expr {($plan(partitions) - 1) * $::band(partition_channel) * $part_height + $core_width * $plan(south_strip)}]
  }
  return [list [expr {($cells + $srams) / $free}] [expr {($cells + $srams) / ($free - $kept)}]]
}

check utilization {
  lassign [utilization] share band_share
  if {$stage eq "floorplan"} {
    if {$level eq "ccu_port"} {
      set ok [expr {abs($share - $plan(partition_util)) <= 0.015}]
      set goal "$plan(partition_util) within 0.015"
    } else {
      set ok [expr {abs($band_share - $plan(top_util)) <= 0.015 && $share <= $plan(top_util) + 0.01}]
      set goal [format "%.3f without channels and strip, %s within 0.015" $band_share $plan(top_util)]
    }
  } else {
    set ok [expr {$share <= 0.85}]
    set goal "at most 0.85 once placed"
  }
  result $ok utilization [format "%.3f, %s" $share $goal]
}

proc on_edge {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  if {[um [$box yMin]] < $::tolerance} {
    return [list south $x $y]
  } elseif {[um [$box yMax]] > $::height - $::tolerance} {
    return [list north $x $y]
  } elseif {[um [$box xMin]] < $::tolerance} {
    return [list west $x $y]
  } elseif {[um [$box xMax]] > $::width - $::tolerance} {
    return [list east $x $y]
  }
  return [list inside $x $y]
}

# Pins: each port's edge and span, from a rule of the level
proc check_pins {rule} {
  set wrong {}
  set count 0
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    lassign [on_edge $bterm] edge x y
    lassign [{*}$rule [$bterm getName]] want low high
    if {$edge ne $want || $x < $low - $::tolerance || $x > $high + $::tolerance} {
      lappend wrong [format "%s on %s at %.2f, want %s %.2f to %.2f" [$bterm getName] $edge $x $want $low $high]
    }
  }
  result [expr {[llength $wrong] == 0}] pin_sides "$count pins, [llength $wrong] misplaced [lrange $wrong 0 2]"
}

if {$level eq "ccu_port"} {
  check outline {
    set margins [list [um [$core xMin]] [um [$core yMin]] [expr {$width - [um [$core xMax]]}] \
      [expr {$height - [um [$core yMax]]}]]
    set ok [expr {abs($width / $plan(width_step) - round($width / $plan(width_step))) < 1e-3}]
    foreach margin $margins {
      set ok [expr {$ok && abs($margin - $plan(partition_margin)) < $tolerance}]
    }
    result $ok outline [format "%.3f x %.3f um, margins %s" $width $height $margins]
  }

  proc port_rule {name} {
    set middle [expr {$::width / 2}]
    switch -glob -- $name {
      core_clk {return [list north [expr {$middle - 2}] [expr {$middle + 2}]]}
      rx_clk - tx_clk {return [list south [expr {$middle - 2}] [expr {$middle + 2}]]}
      rx_* - tx_* {return [list south 0 $::width]}
      default {return [list north 0 $::width]}
    }
  }
  check pin_sides {check_pins port_rule}
} else {
  # Partitions: a row along the south edge, in order, above their own pins
  set partitions {}
  for {set port 0} {$port < $plan(partitions)} {incr port} {
    set inst [$block findInst u_port_$port]
    if {$inst ne "NULL"} {
      lappend partitions $inst
    }
  }
  check partitions {
    set problems {}
    if {[llength $partitions] != $plan(partitions)} {
      lappend problems "[llength $partitions] partitions"
    }
    set previous ""
    foreach inst $partitions {
      set box [$inst getBBox]
      if {[$inst getOrient] ne "R0" || ![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        lappend problems "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
      }
      if {abs([um [$box yMin]] - [um [$core yMin]] - $plan(south_strip)) > $tolerance} {
        lappend problems "[$inst getName] not on the south strip"
      }
      if {$previous ne ""} {
        set channel [expr {[um [$box xMin]] - [um [[$previous getBBox] xMax]]}]
        if {$channel < 6.0 - $tolerance || $channel > 12.0 + $tolerance} {
          lappend problems [format "channel %.2f um before %s" $channel [$inst getName]]
        }
      }
      set previous $inst
    }
    set west [expr {[um [[[lindex $partitions 0] getBBox] xMin]] - [um [$core xMin]]}]
    set east [expr {[um [$core xMax]] - [um [[[lindex $partitions end] getBBox] xMax]]}]
    if {$west > 6.0 || $east > 6.0} {
      lappend problems [format "row ends %.2f and %.2f um from the core edges" $west $east]
    }
    result [expr {[llength $problems] == 0}] partitions "[llength $partitions] in a row, [lrange $problems 0 3]"
  }

  # Pins of the partitions and SRAMs on the top's tracks: each signal pin's
  # centre lies on a track of its layer, across the layer's direction, or the
  # top's router has no way into it
  check pin_tracks {
    set problems {}
    set pins 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock]} {
        continue
      }
      set orient [$inst getOrient]
      if {$orient ni {R0 MY}} {
        lappend problems "[$inst getName] is $orient"
        continue
      }
      set box [$inst getBBox]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
          continue
        }
        foreach mpin [$mterm getMPins] {
          foreach geometry [$mpin getGeometry] {
            set layer [$geometry getTechLayer]
            set grid [$block findTrackGrid $layer]
            if {$grid eq "NULL"} {
              lappend problems "no tracks on [$layer getName]"
              continue
            }
            if {[$layer getDirection] eq "VERTICAL"} {
              set local [expr {([$geometry xMin] + [$geometry xMax]) / 2}]
              if {$orient eq "MY"} {
                set centre [expr {[$box xMax] - $local}]
              } else {
                set centre [expr {[$box xMin] + $local}]
              }
              set tracks [$grid getGridX]
            } else {
              set centre [expr {[$box yMin] + ([$geometry yMin] + [$geometry yMax]) / 2}]
              set tracks [$grid getGridY]
            }
            incr pins
            if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
              lappend problems "[$inst getName]/[$mterm getName] off the [$layer getName] tracks"
            }
          }
        }
      }
    }
    result [expr {$pins > 0 && [llength $problems] == 0}] pin_tracks \
      "$pins pins of partitions and SRAMs, [llength $problems] off their tracks: [lrange $problems 0 3]"
  }

  # SRAM band: facing data pairs across the pin channel, banks in order with
  # bank b near partition b, flush with the north edge; the link SRAMs two to
  # a column in the centre column with the stack gap between them, the columns
  # facing in pairs across pin channels, with room between the pairs for the
  # clock trunk
  check sram_band {
    set problems {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      if {[regexp {u_bank_(\d+)\.u_data_(lo|hi)} $name -> bank half]} {
        set sram($bank,$half) $inst
      } elseif {[regexp {u_bank_(\d+)\.u_link} $name -> bank]} {
        set sram($bank,link) $inst
      }
    }
    if {[array size sram] != 3 * $plan(banks)} {
      error "found [array size sram] SRAMs"
    }
    set pitch [expr {[um [[[lindex $partitions 1] getBBox] xMin]] - [um [[[lindex $partitions 0] getBBox] xMin]]}]
    for {set bank 0} {$bank < $plan(banks)} {incr bank} {
      set lo [$sram($bank,lo) getBBox]
      set hi [$sram($bank,hi) getBBox]
      if {[$sram($bank,lo) getOrient] ne "MY" || [$sram($bank,hi) getOrient] ne "R0"} {
        lappend problems "bank $bank orientations [$sram($bank,lo) getOrient] [$sram($bank,hi) getOrient]"
      }
      set channel [expr {[um [$hi xMin]] - [um [$lo xMax]]}]
      if {abs($channel - $band(data_channel)) > $tolerance} {
        lappend problems [format "bank %d pin channel %.2f um" $bank $channel]
      }
      foreach key {lo hi} {
        if {abs([um [[$sram($bank,$key) getBBox] yMax]] - [um [$core yMax]]) > $tolerance} {
          lappend problems "bank $bank $key off the north edge"
        }
      }
      set middle [expr {([um [$lo xMin]] + [um [$hi xMax]]) / 2}]
      set part_box [[lindex $partitions $bank] getBBox]
      set part_middle [expr {([um [$part_box xMin]] + [um [$part_box xMax]]) / 2}]
      if {abs($middle - $part_middle) > $pitch} {
        lappend problems [format "bank %d %.1f um from its partition" $bank [expr {$middle - $part_middle}]]
      }
      set bank_box($bank) [list [um [$lo xMin]] [um [$hi xMax]]]
      if {$bank > 0 && [lindex $bank_box($bank) 0] < [lindex $bank_box([expr {$bank - 1}]) 1]} {
        lappend problems "bank $bank out of order"
      }
    }

    set columns {}
    for {set bank 0} {$bank < $plan(banks)} {incr bank 2} {
      set south $sram($bank,link)
      set north $sram([expr {$bank + 1}],link)
      if {[[$south getBBox] xMin] != [[$north getBBox] xMin] || abs([um [[$north getBBox] yMin]] - [um [[$south getBBox] yMax]] - $band(link_stack_gap)) > $tolerance
          || [$south getOrient] ne [$north getOrient]
          || abs([um [[$north getBBox] yMax]] - [um [$core yMax]]) > $tolerance} {
        lappend problems "link SRAMs of banks $bank and [expr {$bank + 1}] not one column"
      }
      lappend columns [list [um [[$south getBBox] xMin]] [um [[$south getBBox] xMax]] [$south getOrient]]
    }
    set columns [lsort -real -index 0 $columns]
    set orientations [lmap column $columns {lindex $column 2}]
    if {$orientations ne {MY R0 MY R0}} {
      lappend problems "link columns oriented $orientations, not facing in pairs"
    }
    foreach {west east} {0 1 2 3} {
      set channel [expr {[lindex $columns $east 0] - [lindex $columns $west 1]}]
      if {abs($channel - $band(link_channel)) > $tolerance} {
        lappend problems [format "link pin channel %.2f um" $channel]
      }
    }
    set trunk [expr {[lindex $columns 2 0] - [lindex $columns 1 1]}]
    if {$trunk < 16.0 - $tolerance} {
      lappend problems [format "%.2f um between the link column pairs" $trunk]
    }
    set link_west [lindex $columns 0 0]
    set link_east [lindex $columns 3 1]
    if {$link_west < [lindex $bank_box(3) 1] || $link_east > [lindex $bank_box(4) 0]} {
      lappend problems "link SRAMs outside the centre column"
    }
    set offset [expr {($link_west + $link_east) / 2 - ([um [$core xMin]] + [um [$core xMax]]) / 2}]
    if {abs($offset) > 1.0} {
      lappend problems [format "link SRAMs %.2f um off the centre" $offset]
    }
    set centre [expr {[lindex $bank_box(4) 0] - [lindex $bank_box(3) 1]}]
    result [expr {[llength $problems] == 0}] sram_band [format "centre column %.2f um, link SRAMs %.2f to %.2f um, %s" \
      $centre $link_west $link_east [lrange $problems 0 3]]
  }

  # Keep-outs: no cell in a pin channel, in an SRAM's halo or on a partition
  check keep_outs {
    set keep_outs {}
    set blockages 0
    foreach blockage [$block getBlockages] {
      incr blockages
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [expr {[[$inst getMaster] getName] eq "ccu_port" ? 0.0 : 2.0}]
        lappend keep_outs [list [$inst getName] [expr {[um [$box xMin]] - $halo}] \
          [expr {[um [$box yMin]] - $halo}] [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]
      }
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [regexp {(.*u_bank_\d+)\.u_data_lo} [$inst getName] -> bank]} {
        set lo [$inst getBBox]
        set hi [[$block findInst [string map {u_data_lo u_data_hi} [$inst getName]]] getBBox]
        lappend keep_outs [list "$bank pin channel" [um [$lo xMax]] [um [$lo yMin]] [um [$hi xMin]] [um [$hi yMax]]]
      }
    }
    set links {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match *u_link* [$inst getName]]} {
        lappend links $inst
      }
    }
    foreach west $links {
      if {[$west getOrient] ne "MY"} {
        continue
      }
      foreach east $links {
        set gap [expr {[um [[$east getBBox] xMin]] - [um [[$west getBBox] xMax]]}]
        if {[$east getOrient] eq "R0" && [[$east getBBox] yMin] == [[$west getBBox] yMin] && $gap > 0 && $gap < 12.0} {
          lappend keep_outs [list "[$west getName] pin channel" [um [[$west getBBox] xMax]] [um [[$west getBBox] yMin]] \
            [um [[$east getBBox] xMin]] [um [[$west getBBox] yMax]]]
        }
      }
    }
    set intruders {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || ![$inst isPlaced]} {
        continue
      }
      set box [$inst getBBox]
      set x0 [um [$box xMin]]
      set y0 [um [$box yMin]]
      set x1 [um [$box xMax]]
      set y1 [um [$box yMax]]
      foreach keep_out $keep_outs {
        lassign $keep_out name kx0 ky0 kx1 ky1
        if {$x0 < $kx1 - $tolerance && $x1 > $kx0 + $tolerance && $y0 < $ky1 - $tolerance && $y1 > $ky0 + $tolerance} {
          lappend intruders "[$inst getName] in $name"
          break
        }
      }
    }
    result [expr {[llength $intruders] == 0 && $blockages >= 3 * $plan(banks)}] keep_outs \
      "$blockages blockages, [llength $intruders] cells in keep-outs [lrange $intruders 0 2]"
  }

  # Sparse M6 straps over the partitions, where the flit buses run
  check m6_straps {
    set box [[lindex $partitions 0] getBBox]
    set straps 0
    set pitch 1e9
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        continue
      }
      set heights {}
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          set layer [$wire getTechLayer]
          if {$layer ne "NULL" && [$layer getName] eq "M6" && [$wire getDX] > [$wire getDY]
              && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]
              && min([$wire xMax], [$box xMax]) - max([$wire xMin], [$box xMin]) > [$box getDX] / 2} {
            lappend heights [um [$wire yMin]]
          }
        }
      }
      set heights [lsort -real -unique $heights]
      incr straps [llength $heights]
      for {set index 1} {$index < [llength $heights]} {incr index} {
        set pitch [expr {min($pitch, [lindex $heights $index] - [lindex $heights [expr {$index - 1}]])}]
      }
    }
    result [expr {$straps > 0 && $pitch >= 20.0}] m6_straps \
      [format "%d M6 straps over a partition, %.1f um apart on each net" $straps $pitch]
  }

  proc top_rule {name} {
    set middle [expr {$::width / 2}]
    # Bits 8N to 8N+7 of scan_in and scan_out are partition N's chains
    if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction bit] && $bit < 8 * [llength $::partitions]} {
      set box [[lindex $::partitions [expr {$bit / 8}]] getBBox]
      return [list south [um [$box xMin]] [um [$box xMax]]]
    }
    if {[regexp {^pcs(\d)_} $name -> port] || [regexp {^xbar(\d)_} $name -> port]} {
      set box [[lindex $::partitions $port] getBBox]
      set x0 [um [$box xMin]]
      set x1 [um [$box xMax]]
      set edge [expr {[string match pcs* $name] ? "south" : "north"}]
      if {[regexp {_(rx|tx)_clk$} $name]} {
        set centre [expr {($x0 + $x1) / 2}]
        return [list south [expr {$centre - 2}] [expr {$centre + 2}]]
      }
      return [list $edge $x0 $x1]
    }
    switch -glob -- $name {
      core_clk {return [list north [expr {$middle - 2}] [expr {$middle + 2}]]}
      core_rst_n - cong_vec* {return [list north [expr {$middle - 15}] [expr {$middle + 15}]]}
      drain* {return [list north [expr {$middle - 100}] [expr {$middle + 100}]]}
      ring_* - scan_* {return [list west 0 0]}
      default {return [list none 0 0]}
    }
  }
  check pin_sides {
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      incr count
      lassign [on_edge $bterm] edge x y
      lassign [top_rule [$bterm getName]] want low high
      set along [expr {$edge eq "west" ? 0 : $x}]
      if {$edge ne $want || $along < $low - $tolerance || $along > $high + $tolerance} {
        lappend wrong [format "%s on %s at %.2f" [$bterm getName] $edge $x]
      }
    }
    result [expr {[llength $wrong] == 0}] pin_sides "$count pins, [llength $wrong] misplaced [lrange $wrong 0 2]"
  }
}

# Scan chains, traced back from each scan output through buffers
if {$stage eq "place"} {
  foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  read_sdc $::env(SDC_FUNC)
  set clock_of {}
  foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
      dict set clock_of [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
    }
  }

  proc clock_name {inst} {
    if {[dict exists $::clock_of [$inst getName]]} {
      return [dict get $::clock_of [$inst getName]]
    }
    return none
  }

  proc driver_through_buffers {net} {
    while 1 {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        foreach bterm [$net getBTerms] {
          return [list port [$bterm getName]]
        }
        return [list none ""]
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
        set net [[$inst findITerm A] getNet]
        continue
      }
      return [list cell $inst]
    }
  }

  proc first_stage {inst} {
    lassign [driver_through_buffers [[$inst findITerm D] getNet]] kind driver
    if {$kind ne "cell" || ![string match SDFH* [[$driver getMaster] getName]]} {
      return 0
    }
    return [expr {[clock_name $driver] ne [clock_name $inst]}]
  }

  check scan_chains {
    set problems {}
    set chained {}
    set lengths {}
    set chains 0
    foreach bterm [$block getBTerms] {
      if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        continue
      }
      lassign [driver_through_buffers [$bterm getNet]] kind end
      if {$kind ne "cell" || ![string match DLL* [[$end getMaster] getName]]} {
        continue
      }
      incr chains
      set element $end
      set length 0
      set previous_clock ""
      set last_flop ""
      while 1 {
        set master [[$element getMaster] getName]
        if {[string match DLL* $master]} {
          lassign [driver_through_buffers [[$element findITerm D] getNet]] kind next
          set previous_clock ""
        } elseif {[string match SDFH* $master]} {
          incr length
          dict set chained [$element getName] $index
          set clock [clock_name $element]
          if {$previous_clock ne "" && $clock ne $previous_clock} {
            lappend problems "scan_out\[$index\]: [$element getName] joins another clock without a lockup"
          }
          set previous_clock $clock
          if {$last_flop eq ""} {
            set last_flop $element
          }
          if {[[$element findITerm SE] getNet] eq "NULL"} {
            lappend problems "[$element getName] has no scan enable"
          }
          lassign [driver_through_buffers [[$element findITerm SI] getNet]] kind next
        } else {
          lappend problems "scan_out\[$index\] passes $master [$element getName]"
          break
        }
        if {$kind eq "port"} {
          if {$next ne "scan_in\[$index\]"} {
            lappend problems "scan_out\[$index\] starts at $next"
          }
          break
        }
        if {$kind ne "cell"} {
          lappend problems "scan_out\[$index\] is open after $length flops"
          break
        }
        set element $next
      }
      lappend lengths $length
      if {$last_flop ne "" && [first_stage $last_flop]} {
        lappend problems "scan_out\[$index\] ends on the synchroniser stage [$last_flop getName]"
      }
    }
    set loose 0
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
        incr loose
      }
    }
    if {$chains != 8} {
      lappend problems "$chains chains end in a lockup latch"
    }
    if {$loose > 0} {
      lappend problems "$loose scan flops in no chain"
    }
    set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
    if {$spread > [tcl::mathfunc::max {*}$lengths 1] / 10} {
      lappend problems "chain lengths $lengths"
    }
    result [expr {[llength $problems] == 0}] scan_chains "$chains chains of {$lengths} flops, [lrange $problems 0 3]"
  }

  # scan_en reaches every scan flop and clock gate through a buffer tree
  check scan_enable {
    set port [$block findBTerm scan_en]
    set nets [list [$port getNet]]
    set reached 0
    set widest 0
    set levels 0
    while {[llength $nets] > 0 && $levels < 200} {
      set next {}
      foreach net $nets {
        set loads 0
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          incr loads
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
            lappend next [[$inst findITerm Y] getNet]
          } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SE"} {
            incr reached
          }
        }
        set widest [expr {max($widest, $loads)}]
      }
      set nets $next
      incr levels
    }
    set scan_flops 0
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
      }
    }
    result [expr {$reached >= $scan_flops && $widest <= 100}] scan_enable \
      "$reached SE pins in $levels levels, widest net $widest loads, $scan_flops scan flops"
  }
}

set listed 0
if {![info exists ::env(CHECK_CASE)] || $::env(CHECK_CASE) eq ""} {
  set items_file [file join $root scripts open_items]
  set items [split [read [open $items_file]] "\n"]
  foreach name [lsort -unique $failed_names] {
    foreach line $items {
      if {[regexp "^floorplan_${level}_$name\\s+(.*)$" $line -> reason]} {
        puts "LISTED $name: $reason"
        incr listed [llength [lsearch -all -exact $failed_names $name]]
      }
    }
  }
}
puts "$passed passed, $failed failed, $listed of them listed open"
exit [expr {$failed > $listed}]
