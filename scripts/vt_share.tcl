# Threshold flavours of the level's standard cells, and the SLVT share
source [file join [file dirname [info script]] measure.tcl]

set stage $::env(SCRIPT_STAGE)
read_layout $stage

# Taps, fill and decaps are left out, and so are the SRAMs and partitions
set counts {LVT 0 RVT 0 SLVT 0}
set areas {LVT 0.0 RVT 0.0 SLVT 0.0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> suffix]} {
    lappend unknown [$master getName]
    continue
  }
  set flavour [dict get {L LVT R RVT SL SLVT} $suffix]
  dict incr counts $flavour
  dict set areas $flavour [expr {[dict get $areas $flavour] + [um2 $master]}]
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set cell_area [tcl::mathop::+ {*}[dict values $areas]]

puts "$level threshold flavours, $stage layout"
set rows {}
foreach flavour {LVT RVT SLVT} {
  set count [dict get $counts $flavour]
  set area [dict get $areas $flavour]
  lappend rows [list $flavour $count [format %.1f%% [expr {100.0 * $count / max($cells, 1)}]] \
    [format %.1f $area] [format %.1f%% [expr {100.0 * $area / max($cell_area, 1e-9)}]]]
}
lappend rows [list all $cells 100% [format %.1f $cell_area] 100%]
print_table {flavour cells share area_um2 area_share} $rows
puts ""

set slvt [dict get $counts SLVT]
set share [expr {100.0 * $slvt / max($cells, 1)}]
result [expr {$cells > 0 && [llength $unknown] == 0}] cell_flavours \
  [string trim "$cells standard cells, [llength $unknown] of no known flavour [lrange [lsort -unique $unknown] 0 4]"]
result [expr {$cells > 0 && $share <= 35.0}] slvt_share \
  [format "%d SLVT of %d standard cells, %.1f%%, limit 35%%" $slvt $cells $share]
finish
