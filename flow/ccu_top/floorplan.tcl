# Top: outline, partitions, SRAM band, keep-outs, pins, taps, power grid and scan flops
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] band.tcl]

read_verilog $build_dir/synth.v
link_design $top_name
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# The SRAMs must be the sizes the plan was drawn for
foreach {name size} [list fakeram_256x128 $plan(data_sram) fakeram7_256x32 $plan(link_sram)] {
  set master [$db findMaster $name]
  if {abs([microns [$master getWidth]] - [lindex $size 0]) > 1e-3
      || abs([microns [$master getHeight]] - [lindex $size 1]) > 1e-3} {
    error "$name is not [join $size { x }] um"
  }
}
lassign $plan(data_sram) data_width data_height
lassign $plan(link_sram) link_width link_height

# Outline from the partition's abstract and the band's channels
set port_master [$db findMaster ccu_port]
set part_width [microns [$port_master getWidth]]
set part_height [microns [$port_master getHeight]]
lassign [band_outline $part_width $part_height] width height logic_band
set margin $plan(top_margin)
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl
level_settings
puts [format "die %.3f x %.3f um, partitions %.3f x %.3f um, logic band %.2f um" \
  $width $height $part_width $part_height $logic_band]

# Partitions in a row along the south edge, port N above its own PCS pins
set part_y [expr {$margin + $plan(south_strip)}]
set part_pitch [expr {$part_width + $band(partition_channel)}]
for {set port 0} {$port < $plan(partitions)} {incr port} {
  set inst [$block findInst u_port_$port]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "ccu_port"} {
    error "u_port_$port is not a ccu_port"
  }
  set part_x($port) [expr {[band_first_x] + $port * $part_pitch}]
  place_macro -macro_name u_port_$port -location [list $part_x($port) $part_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# SRAM band along the north edge. The two data SRAMs of a bank face each
# other across a pin channel, the west one mirrored.
#
# A walker's hop reads one bank's link SRAM and drives the address of any
# bank's link SRAM in the same cycle, so the eight link SRAMs stand together
# in the centre column. Banks 2c and 2c+1 share column c, and the columns
# face each other in pairs across pin channels, as the data SRAMs do. The
# gap between the two pairs of columns keeps rows for the clock trunk and
# the cong_vec registers.
set pin_channel $band(link_channel)
# The data SRAMs' channel may be set apart for a trial (DATA_CHANNEL)
set data_channel $band(data_channel)
if {[info exists ::env(DATA_CHANNEL)] && $::env(DATA_CHANNEL) ne ""} {
  set data_channel $::env(DATA_CHANNEL)
}
set pair_gap $band(pair_gap)
set centre_gap $band(centre_gap)
set core_top [microns [[$block getCoreArea] yMax]]
# The SRAMs' signal pins are M4 stubs on their pin edges, centred 12 nm
# above a multiple of 48 nm from their origin, as the top's M4 tracks are
# from the die's. The band stands on the 48 nm grid, so that every pin lies
# on a track; 6 nm off it, the link SRAMs' pins had no access point for the
# router (run 007).
set sram_y [snap_down [expr {$core_top - $plan(sram_band)}] 0.048]

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x128" && [regexp {u_bank_(\d+)\.u_data_(lo|hi)} $name -> bank half]} {
    set sram($bank,$half) $inst
  } elseif {$master eq "fakeram7_256x32" && [regexp {u_bank_(\d+)\.u_link} $name -> bank]} {
    set sram($bank,link) $inst
  }
}
if {[array size sram] != 3 * $plan(banks)} {
  error "found [array size sram] of [expr {3 * $plan(banks)}] SRAMs"
}

# Link SRAMs
set centre [expr {$width / 2}]
set cluster_width [expr {4 * $link_width + 2 * $pin_channel + $centre_gap}]
set cluster_x [snap_down [expr {$centre - $cluster_width / 2}] $plan(site)]
set x $cluster_x
set link_channels {}
# The lower link SRAM of each column stands a little below the band, because
# the upper one's first pin lies 24 nm above its foot, and with the two
# abutted its wire broke the M4 spacing to the lower one (run 008e)
set link_gap $band(link_stack_gap)
for {set column 0} {$column < $plan(banks) / 2} {incr column} {
  set orientation [expr {$column % 2 ? "R0" : "MY"}]
  foreach bank [list [expr {2 * $column}] [expr {2 * $column + 1}]] \
      y [list [expr {$sram_y - $link_gap}] [expr {$sram_y + $link_height}]] {
    place_macro -macro_name [$sram($bank,link) getName] -location [list $x $y] -orientation $orientation -exact
  }
  set x [expr {$x + $link_width}]
  if {$column % 2 == 0} {
    lappend link_channels $x
    set x [expr {$x + $pin_channel}]
  } elseif {$column == 1} {
    set x [expr {$x + $centre_gap}]
  }
}
set cluster_end $x

# Data pairs, banks back to back in bank order. The inner pairs stand against
# the outer ones, so the rest of the band widens the centre column on both
# sides of the link SRAMs, where the walkers, the written bits and the drain
# buffers are placed. The outer pairs keep only their halo from the core
# edges; the ring and scan pins on the west edge stay below the band.
set bank_width [expr {2 * $data_width + $data_channel}]
set pair_width [expr {2 * $bank_width + $pair_gap}]
set edge_gap $band(edge_gap)
set pair_x(0) [snap_up [expr {$margin + $edge_gap}] $plan(site)]
set pair_x(1) [expr {$pair_x(0) + $pair_width + $pair_gap + $band(inner_pair_offset)}]
set pair_x(3) [snap_down [expr {$width - $margin - $edge_gap - $pair_width}] $plan(site)]
set pair_x(2) [expr {$pair_x(3) - $pair_gap - $pair_width - $band(inner_pair_offset)}]
if {$pair_x(1) + $pair_width + $pair_gap > $cluster_x || $pair_x(2) - $pair_gap < $cluster_end} {
  error "the SRAM band is too narrow for the link SRAMs"
}
for {set pair 0} {$pair < $plan(banks) / 2} {incr pair} {
  set x $pair_x($pair)
  foreach bank [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    place_macro -macro_name [$sram($bank,lo) getName] -location [list $x $sram_y] -orientation MY -exact
    set channel_x($bank) [expr {$x + $data_width}]
    place_macro -macro_name [$sram($bank,hi) getName] \
      -location [list [expr {$channel_x($bank) + $data_channel}] $sram_y] -orientation R0 -exact
    set x [expr {$x + $bank_width + $pair_gap}]
  }
}
puts [format "link SRAMs %.3f to %.3f um, centre column %.3f to %.3f um" $cluster_x $cluster_end \
  [expr {$pair_x(1) + $pair_width}] $pair_x(2)]
foreach key [array names sram] {
  $sram($key) setPlacementStatus FIRM
}

# Keep-outs: a 2 um halo round every SRAM, and the pin channels kept for wires
set halo $band(halo)
foreach key [array names sram] {
  set box [$sram($key) getBBox]
  create_blockage -region [list [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $halo}] \
    [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}]]
}
for {set bank 0} {$bank < $plan(banks)} {incr bank} {
  create_blockage -region [list $channel_x($bank) $sram_y [expr {$channel_x($bank) + $data_channel}] \
    [expr {$sram_y + $plan(sram_band)}]]
}
foreach link_channel $link_channels {
  create_blockage -region [list $link_channel [expr {$sram_y - $link_gap}] [expr {$link_channel + $pin_channel}] \
    [expr {$sram_y + $plan(sram_band)}]]
}

# The logic band's upper edge under the inner pairs and the centre column,
# where the SRAMs' and the drain's wires meet, at a lower cell density
create_blockage -region [list $pair_x(1) [expr {$sram_y - $halo - $band(upper_strip)}] \
  [expr {$pair_x(2) + $pair_width}] [expr {$sram_y - $halo}]] -max_density $band(upper_strip_density)

# Channels between partitions and the south strip are kept for repeaters,
# port buffers and clock multiplexers. Soft blockages keep global placement
# out, and let repair and legalization put buffers there.
set part_top [expr {$part_y + $part_height}]
for {set port 1} {$port < $plan(partitions)} {incr port} {
  create_blockage -soft -region [list [expr {$part_x($port) - $band(partition_channel)}] $part_y $part_x($port) $part_top]
}
create_blockage -soft -region [list $margin $margin [expr {$width - $margin}] $part_y]

# Pins. PCS ports under their own partition, with the two clocks under the
# partition's clock pins; egress of port N on the north edge above it, the
# drain streams beside the centre, the congestion vector and the core clock
# and reset at the north centre; the scan_in and scan_out bits of each
# partition's eight chains under that partition, the ring, the scan controls
# and the top's own chains on the west edge. On the west edge the chain ends
# of the far partitions ran up to 545 um across the die, 58 ps over the
# period in functional mode (run 010c).
proc pin_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return $names
}
# The top's scan ports wired straight to a partition's scan_in and scan_out pins
proc partition_scan_pins {partition} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp {^scan_(in|out)\[} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[$iterm getInst] getName] eq $partition && [string match scan_* [[$iterm getMTerm] getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  if {[llength $names] != 16} {
    error "found [llength $names] of the 16 scan pins of $partition"
  }
  return $names
}
proc span {x0 x1} {
  return [format "%.3f-%.3f" $x0 $x1]
}
set pin_size {0.024 0.192}
for {set port 0} {$port < $plan(partitions)} {incr port} {
  set x0 $part_x($port)
  set x1 [expr {$x0 + $part_width}]
  set middle [expr {$x0 + $part_width / 2}]
  place_pin -pin_name pcs${port}_rx_clk -layer M5 -location [list [expr {$middle - 1.008}] 0] \
    -pin_size $pin_size -force_to_die_boundary
  place_pin -pin_name pcs${port}_tx_clk -layer M5 -location [list [expr {$middle + 1.008}] 0] \
    -pin_size $pin_size -force_to_die_boundary
  set south [lsearch -all -inline -not -regexp [pin_names pcs${port}_*] {_(rx|tx)_clk$}]
  set south [concat $south [partition_scan_pins u_port_$port]]
  set_io_pin_constraint -pin_names $south -region bottom:[span $x0 $x1]
  set_io_pin_constraint -pin_names [pin_names xbar${port}_*] -region top:[span $x0 $x1]
}
set west_middle [expr {$part_x(3) + $part_width / 2}]
set east_middle [expr {$part_x(4) + $part_width / 2}]
set_io_pin_constraint -pin_names [pin_names drain0_*] -region top:[span [expr {$west_middle - 30}] [expr {$centre - 14}]]
set_io_pin_constraint -pin_names [pin_names drain1_*] -region top:[span [expr {$centre + 14}] [expr {$east_middle + 30}]]
place_pin -pin_name core_clk -layer M5 -location [list $centre $height] -pin_size $pin_size \
  -force_to_die_boundary
set_io_pin_constraint -pin_names [concat [pin_names cong_vec*] [pin_names core_rst_n]] \
  -region top:[span [expr {$centre - 12}] [expr {$centre + 12}]]
set partition_scan {}
for {set port 0} {$port < $plan(partitions)} {incr port} {
  set partition_scan [concat $partition_scan [partition_scan_pins u_port_$port]]
}
set west_scan {}
foreach name [pin_names scan_*] {
  if {$name ni $partition_scan} {
    lappend west_scan $name
  }
}
set_io_pin_constraint -pin_names [concat [pin_names ring_*] $west_scan] \
  -region left:[span [expr {$margin + $plan(south_strip)}] [expr {$sram_y - $halo - 2.0}]]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks \
  -corner_avoidance 2.0 {*}[strap_pin_exclusions $margin $width]

# Rows cut round the partitions and SRAMs and taken out of the pin
# channels, then taps
cut_rows -halo_width_x 2.0 -halo_width_y 2.0
set channels {}
for {set bank 0} {$bank < $plan(banks)} {incr bank} {
  lappend channels [list $channel_x($bank) [expr {$channel_x($bank) + $data_channel}]]
}
foreach link_channel $link_channels {
  lappend channels [list $link_channel [expr {$link_channel + $pin_channel}]]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMin]] < $sram_y - $halo} {
    continue
  }
  foreach channel $channels {
    lassign $channel x0 x1
    if {[microns [$box xMin]] >= $x0 - $halo - 0.01 && [microns [$box xMax]] <= $x1 + $halo + 0.01} {
      odb::dbRow_destroy $row
      break
    }
  }
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.0 -halo_width_y 2.0

source [file join [file dirname [info script]] pdn.tcl]

source [file join [file dirname [info script]] .. common scan_swap.tcl]

report_utilization
save_stage floorplan
