# Port partition: outline, pins, taps, power grid and scan flops
source [file join [file dirname [info script]] setup.tcl]

read_verilog $build_dir/synth.v
link_design $top_name
read_constraints

# Outline from the synthesized standard-cell areas of both levels plus what
# the scan flops add: the partition's own at 72%, and the top's, which sets
# the logic band
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match DFFHQNx* [$master getName]]} {
    incr flops
  }
}
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set flop_master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
set scan_step [expr {(double([$scan_master getWidth]) - [$flop_master getWidth]) \
  * [$scan_master getHeight] / $dbu / $dbu}]
set part_area [expr {$cell_area + $flops * $scan_step}]
lassign $::env(TOP_SYNTH) top_cell_area top_registers
set top_area [expr {$top_cell_area + $top_registers * $scan_step}]
lassign [partition_outline $part_area $top_area] width height
lassign [top_outline $width $height] top_width top_height band
puts [format "partition cells %.1f um2, top cells %.1f um2, SRAMs %.1f um2" $part_area $top_area [sram_area]]
puts [format "die %.3f x %.3f um, top %.3f x %.3f um with a %.2f um logic band" \
  $width $height $top_width $top_height $band]

set margin $plan(partition_margin)
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl
level_settings

place_level_pins

# Taps every 25 um, as the platform's rule
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

source [file join [file dirname [info script]] pdn.tcl]

source [file join [file dirname [info script]] .. common scan_swap.tcl]

report_utilization
save_stage floorplan
