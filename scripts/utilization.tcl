# Utilization by the plan's definitions, from the floorplan to the routed layout
source [file join [file dirname [info script]] measure.tcl]
source [file join $root flow common plan.tcl]

set target [expr {$level eq "ccu_port" ? $plan(partition_util) : $plan(top_util)}]
set stages [lsort -unique -command {apply {{a b} {
  expr {[lsearch {floorplan place cts route final} $a] - [lsearch {floorplan place cts route final} $b]}
}}} [list floorplan place $::env(SCRIPT_STAGE)]]

# In the partition standard cells over core, at the top its own standard
# cells and SRAMs over the core less the partition footprints. Fill and
# decaps are left out, taps are counted.
set rows {}
foreach stage $stages {
  if {![read_layout $stage 0]} {
    lappend rows [list $stage - - - - - -]
    continue
  }
  set cells 0.0
  set srams 0.0
  set partitions 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "ccu_port"} {
      set partitions [expr {$partitions + [um2 $master]}]
    } elseif {[$master isBlock]} {
      set srams [expr {$srams + [um2 $master]}]
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
      set cells [expr {$cells + [um2 $master]}]
    }
  }
  set core [$block getCoreArea]
  set free [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $partitions}]
  set share($stage) [expr {($cells + $srams) / $free}]
  lappend rows [list $stage [format %.1f $cells] [format %.1f $srams] [format %.1f $partitions] \
    [format %.1f $free] [format %.1f%% [expr {100 * $share($stage)}]] \
    [format %+.1f [expr {100 * ($share($stage) - $target)}]]]
}

puts "$level utilization, target [format %.0f%% [expr {100 * $target}]] at floorplan"
print_table {stage cells_um2 srams_um2 partitions_um2 free_core_um2 utilization against_target} $rows
puts ""

# A partition starts within 1.5 points of its target. The top's shape is set
# by the partition row and the SRAM band, so it may start below its target,
# but not more than 1.5 points above it.
if {[info exists share(floorplan)]} {
  set over [expr {$share(floorplan) - $target}]
  if {$level eq "ccu_port"} {
    set ok [expr {abs($over) <= 0.015}]
    set rule "within 1.5 points"
  } else {
    set ok [expr {$over <= 0.015}]
    set rule "at most 1.5 points above"
  }
  result $ok floorplan_utilization [format "%.1f%% at floorplan, target %.0f%%, %s" \
    [expr {100 * $share(floorplan)}] [expr {100 * $target}] $rule]
}
finish
