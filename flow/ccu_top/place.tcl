# Top: scan chains, timing-driven placement and repair round the partitions and SRAMs
source [file join [file dirname [info script]] setup.tcl]
open_stage floorplan

# Target density 0.05 over the utilization. The walkers, the written bits,
# the link-write lookup and the drain buffers all want the centre column, and
# at the average density they spread 150 um along the band, off the link loop.
# At 0.15 over, the detailed route of the centre of the logic band diverged
# (run 007); 0.05 over cut the global route's tracks over 115% by a fifth at
# the same placed slack.
set density [expr {[lindex [utilization] 0] + 0.05}]

# First placement only orders the scan chains
global_placement -skip_io -density $density
source [file join [file dirname [info script]] .. common scan_stitch.tcl]

run_hook place_settings
global_placement -skip_io -timing_driven -routability_driven -density $density

# The partial blockage of the logic band's upper strip steers global placement
# only: the legalizer refuses the fixed taps under it
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# A buffer at every port that switches. Ports under case analysis are
# skipped by buffer_ports, so scan_en and scan_mode get theirs by hand.
buffer_ports -inputs -outputs
source [file join [file dirname [info script]] .. common port_buffers.tcl]

# A north pin above an SRAM, its halo or a pin channel has no row near it, and
# legalization put its buffer in the centre column or beside the band, from
# where its net ran sideways over the SRAMs on M6, the only horizontal layer
# free there (run 006h). Such buffers go to the logic band's upper edge
# under their pin, and their nets climb over the SRAMs on M5 and M7.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "ccu_port"} {
    set band_bottom [expr {min($band_bottom, [[$inst getBBox] yMin])}]
  }
}
set top_rows {}
set below_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $band_bottom} {
    if {[$box yMax] >= [$core yMax] - 2 * $dbu} {
      lappend top_rows [list [$box xMin] [$box xMax]]
    }
  } elseif {[$box yMax] > $band_bottom - 6 * $dbu} {
    lappend below_rows [$box yMin]
  }
}
if {[llength $below_rows] == 0} {
  error "no rows under the SRAM band"
}
set below_y [lindex [lsort -integer -decreasing $below_rows] 0]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box yMax] < [[$block getDieArea] yMax]} {
    continue
  }
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set near 0
  foreach span $top_rows {
    if {$pin_x >= [lindex $span 0] - 2 * $dbu && $pin_x <= [lindex $span 1] + 2 * $dbu} {
      set near 1
    }
  }
  if {$near} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(input|output)[0-9]+$|^port_buffer_} [$inst getName]]} {
      $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $below_y
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
}
puts "north port buffers moved under the band: $moved"

# The cong_vec registers go to the rows of the centre column beside their
# pins' buffers. Their loads have over 400 ps in hand, while timing-driven
# placement drew them up to 120 um west and 120 um down, and their input
# paths missed setup by 128 ps (run 013a).
set moved 0
foreach bterm [$block getBTerms] {
  if {![regexp {^cong_vec\[(\d+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set register [$block findInst "u_backpressure.cong_input\[$bit\]\$_DFF_P_"]
  set buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [$iterm getInst]
  }
  if {$register eq "NULL" || $buffer eq ""} {
    error "no register or buffer behind cong_vec\[$bit\]"
  }
  $register setLocation {*}[$buffer getLocation]
  $register setPlacementStatus PLACED
  incr moved
}
puts "cong_vec registers moved beside their pins: $moved"

estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement

estimate_parasitics -placement
report_stage place
report_utilization
run_hook place_report
check_placement
save_stage place
