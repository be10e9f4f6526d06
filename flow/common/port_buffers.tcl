# Input buffers that buffer_ports leaves out
#
# Inputs held by case analysis (scan_en, scan_mode) are skipped by
# buffer_ports. Each such input, and any other whose net still has more
# than one load or a load that is not a buffer, gets a buffer of its own.

set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_name $source]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || $name in $clock_ports} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  regsub -all {[\[\]]} $name _ base
  insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name port_buffer_$base -net_name port_net_$base
}

# Every port that switches keeps its buffer: later repairs may resize the
# cells behind it, but must not take the buffer out
set port_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^(input|output)[0-9]+$|^port_buffer_} [$inst getName]]} {
    lappend port_buffers [$inst getName]
  }
}
set_dont_touch [get_cells $port_buffers]
puts "port buffers [llength $port_buffers]"
