# Top floorplan figures that the partition's outline does not depend on, in
# microns. The partition's outline was derived with the plan's 8 um channels
# (flow/common/plan.tcl); the top's routed outline widens them.
#
# Every signal pin of a data SRAM lies on its pin edge, and the two SRAMs of
# a bank face each other, so 534 nets climb each data pin channel. An 8 um
# channel has 513 vertical tracks on M3, M5 and M7 before the supply straps,
# and overflowed; 14 um (897 tracks) routed nearly clean. The link SRAMs'
# channels carry about 300 pins and stay at 8 um.
set band(data_channel) 14.0
set band(link_channel) 8.0

# The wider data channels take 48 um from the band. The plain channels
# between partitions are widened to 12 um at most (222 sites), and the outer
# data pairs stand 2 um (their halo) from the core edges, with the ring and
# scan pins kept below the band, so that the centre column stays near the
# 125 um that the 8 um channels left it.
set band(partition_channel) 11.988
set band(edge_gap) 2.0
set band(pair_gap) 2.0
set band(centre_gap) 20.0
set band(halo) 2.0

# Die and logic band around partitions of the given outline, at the plan's
# aspect ratio, with the top's own partition channels
proc band_width {part_width} {
  global plan band
  return [expr {$plan(partitions) * $part_width + ($plan(partitions) - 1) * $band(partition_channel) \
    + 2 * $plan(top_margin)}]
}

proc band_outline {part_width part_height} {
  global plan band
  set width [band_width $part_width]
  set height [expr {$width / $plan(aspect)}]
  set logic [expr {$height - 2 * $plan(top_margin) - $plan(south_strip) - $part_height - $plan(sram_band)}]
  set logic [snap_down $logic $plan(row)]
  set height [expr {2 * $plan(top_margin) + $plan(south_strip) + $part_height + $logic + $plan(sram_band)}]
  return [list $width $height $logic]
}
