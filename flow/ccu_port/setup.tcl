# Port partition: views and settings of every stage
source [file join [file dirname [info script]] .. common setup.tcl]

set top_name ccu_port

# Routing M1 to M5, clocks on the upper two
proc level_settings {} {
  set_routing_layers -signal M2-M5 -clock M4-M5
}

# Pins: the PCS side on the south edge, everything else on the north edge.
# The three clocks sit at the middle of their edges.
proc place_level_pins {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  set south {}
  set north {}
  foreach port [get_ports *] {
    set name [get_name $port]
    if {$name in {rx_clk tx_clk core_clk}} {
      continue
    }
    if {[string match rx_* $name] || [string match tx_* $name]} {
      lappend south $name
    } else {
      lappend north $name
    }
  }
  set middle [expr {$width / 2}]
  place_pin -pin_name rx_clk -layer M5 -location [list [expr {$middle - 1.008}] 0] \
    -pin_size {0.024 0.192} -force_to_die_boundary
  place_pin -pin_name tx_clk -layer M5 -location [list [expr {$middle + 1.008}] 0] \
    -pin_size {0.024 0.192} -force_to_die_boundary
  place_pin -pin_name core_clk -layer M5 -location [list $middle $height] \
    -pin_size {0.024 0.192} -force_to_die_boundary
  # Pins 192 nm deep: on the default 84 nm stub the top's router set its via
  # 12 nm from the pin's end, and the via's metal reached past it into the
  # partition (two of the top's three LVS shorts of run 009a)
  set_pin_length -hor_length 0.192 -ver_length 0.192
  # The keep-outs of an earlier placement of the pins go first
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  set_io_pin_constraint -pin_names $south -region bottom:*
  set_io_pin_constraint -pin_names $north -region top:*
  place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks \
    -corner_avoidance 1.0
  pin_side_keep_outs $block
}

# The abstract opens a notch round each signal pin: the pin and a clearance
# on either side (the layer's widest spacing, at least 0.036 um), so the
# top's router may set metal beside the pin up to one spacing short of the
# notch's edge. On M5 that is the whole neighbouring track, where the
# partition had wiring of its own (the top's two LVS shorts of run 009f, a
# via to M6 and its M5 patch on that track). A routing keep-out over that
# track, one spacing from the pin, as deep as the pin, keeps it free.
set notch_clearance {M3 0.036 M5 0.072}

proc pin_side_keep_outs {block} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set made 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set name [$layer getName]
        if {![dict exists $::notch_clearance $name]} {
          error "pin_side_keep_outs: no notch clearance for a pin on $name"
        }
        set side [expr {round([dict get $::notch_clearance $name] * $dbu)}]
        set inner [$layer getSpacing]
        set outer [expr {$side - $inner}]
        if {$outer - $inner < [$layer getWidth]} {
          continue
        }
        set x1 [$box xMin]
        set x2 [$box xMax]
        foreach {a b} [list [expr {$x1 - $outer}] [expr {$x1 - $inner}] \
                           [expr {$x2 + $inner}] [expr {$x2 + $outer}]] {
          if {$a >= [$die xMin] && $b <= [$die xMax]} {
            odb::dbObstruction_create $block $layer $a [$box yMin] $b [$box yMax]
            incr made
          }
        }
      }
    }
  }
  puts "pin keep-outs $made"
}
