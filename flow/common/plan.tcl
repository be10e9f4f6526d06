# Floorplan figures shared by the partition and the top, in microns

set plan(partitions) 8
set plan(aspect) 1.6
set plan(top_margin) 4.05
set plan(channel) 7.992
set plan(south_strip) 4.05
# The logic band's least height, at the plan's channels. The plan's 18 um was
# far too little for the top's wires: at 76.7 um the top's detailed route
# ended with 608,725 violations (run 007). At 108 um here, 125.8 um with the
# top's wider partition channels, and with the band's upper strip held to a
# lower density, the global route with a fifth of the tracks held back lacks
# 316 tracks, against 126,539 (run 008).
set plan(least_logic_band) 108.0
set plan(partition_margin) 0.54
set plan(partition_util) 0.72
set plan(top_util) 0.66

# SRAM band: per bank two data SRAMs and one link SRAM
set plan(banks) 8
set plan(data_sram) {16.72 84.0}
set plan(link_sram) {8.36 42.0}
set plan(sram_band) 84.0

# Placement grid: a site is 0.054 wide and a row 0.27 tall. Margins, strip
# and channels above are whole rows and sites, so that every partition sits
# on the top's grid. Partition widths are kept to multiples of 0.432, which
# is also a whole number of M5 tracks.
set plan(site) 0.054
set plan(row) 0.27
set plan(width_step) 0.432

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc sram_area {} {
  global plan
  lassign $plan(data_sram) data_width data_height
  lassign $plan(link_sram) link_width link_height
  return [expr {$plan(banks) * (2 * $data_width * $data_height + $link_width * $link_height)}]
}

# The row of eight partitions sets the top's width, and the aspect ratio its
# height. What the partitions, the south strip and the SRAM band leave is
# the logic band.
proc top_width {part_width} {
  global plan
  return [expr {$plan(partitions) * $part_width + ($plan(partitions) - 1) * $plan(channel) \
    + 2 * $plan(top_margin)}]
}

proc logic_band {part_width part_height} {
  global plan
  set height [expr {[top_width $part_width] / $plan(aspect)}]
  return [expr {$height - 2 * $plan(top_margin) - $plan(south_strip) - $part_height - $plan(sram_band)}]
}

# Top core left to its own cells and SRAMs. The channels between partitions
# and the south strip are kept for repeaters, port buffers and the clock
# multiplexers, so they are not counted here, though the plan's utilization
# counts them.
proc top_free_area {part_width part_height} {
  global plan
  set width [top_width $part_width]
  set height [expr {$width / $plan(aspect)}]
  set core_width [expr {$width - 2 * $plan(top_margin)}]
  set core_height [expr {$height - 2 * $plan(top_margin)}]
  set channels [expr {($plan(partitions) - 1) * $plan(channel) * $part_height}]
  return [expr {$core_width * $core_height - $plan(partitions) * $part_width * $part_height \
    - $channels - $core_width * $plan(south_strip)}]
}

# Partition outline: its core holds part_area at the partition utilization,
# and the top, whose own cells take top_area, comes out at the plan's aspect
# ratio and its own utilization. A taller, narrower partition makes the whole
# die smaller, so we search the height at which the top's free area is just
# enough. The logic band never gets thinner than the plan's 18 um.
proc partition_outline {part_area top_area} {
  global plan
  set margin [expr {2 * $plan(partition_margin)}]
  set core_area [expr {$part_area / $plan(partition_util)}]
  set needed [expr {($top_area + [sram_area]) / $plan(top_util)}]
  set low [expr {$margin + 10.0}]
  set high 2000.0
  for {set step 0} {$step < 60} {incr step} {
    set height [expr {($low + $high) / 2}]
    set width [expr {$core_area / ($height - $margin) + $margin}]
    if {[top_free_area $width $height] > $needed && [logic_band $width $height] > $plan(least_logic_band)} {
      set low $height
    } else {
      set high $height
    }
  }
  set height $low
  set width [snap_up [expr {$core_area / ($height - $margin) + $margin}] $plan(width_step)]
  set height [snap_up [expr {$core_area / ($width - $margin) + $margin}] [expr {2 * $plan(row)}]]
  return [list $width $height]
}

# Top outline around partitions of the given outline
proc top_outline {part_width part_height} {
  global plan
  set width [top_width $part_width]
  set band [snap_down [logic_band $part_width $part_height] $plan(row)]
  set height [expr {2 * $plan(top_margin) + $plan(south_strip) + $part_height + $band + $plan(sram_band)}]
  return [list $width $height $band]
}
