# Views, design and constraints of one level
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}

set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# A partition's timing view comes per corner; the SRAMs have one view only
proc corner_libs {corner} {
  set libs $::env(LIBS_$corner)
  foreach lib $::env(MACRO_LIBS) {
    lappend libs [regsub {_SS\.lib$} $lib "_$corner.lib"]
  }
  return $libs
}

# Repair stages load the slow corner and the fast one, and time both modes
# in scenes of their own, so that hold is mended at the fast corner and in
# shift. Views and reports load one corner a session.
set corners [list $corner]
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
foreach lib_corner $corners {
  foreach lib [corner_libs $lib_corner] {
    read_liberty $lib
  }
}

source [file join [file dirname [info script]] plan.tcl]

# Hooks with the layout tool's own commands, if it has any
proc run_hook {name {required 0}} {
  set hook [file join $::env(LAYOUT_HOOKS) $name.tcl]
  if {[file exists $hook]} {
    source $hook
  } elseif {$required} {
    error "no hook $name for this layout tool"
  }
}

proc read_constraints {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(SDC_FUNC)
  }
  set_dont_use $::env(LAYOUT_DONT_USE)
  read_sdc $sdc
  # 5% on-chip variation, 10% on the SRAMs, which have a typical view only
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set sram_cells [get_lib_cells -quiet */fakeram*]
  if {[llength $sram_cells] > 0} {
    set_timing_derate -late 1.10 -cell_delay $sram_cells
    set_timing_derate -early 0.90 -cell_delay $sram_cells
  }
  source $::platform/setRC.tcl
}

# Both modes in every corner of the session. Shift holds the scan flops' SE
# pins high, as sign-off does, so that hold repair there pads only the chains,
# and leaves the clock gates their clock arcs.
proc read_modes {} {
  set_mode shift
  read_constraints $::env(SDC_SHIFT)
  set_propagated_clock [all_clocks]
  set_mode func
  read_constraints
  set_propagated_clock [all_clocks]
  foreach mode {func shift} {
    foreach scene_corner $::corners {
      define_scene ${mode}_$scene_corner -mode $mode -liberty [corner_libs $scene_corner]
    }
  }
  set_mode func
}

# After the clock tree, port budgets count from the mean arrival at the
# registers, which the constraints find as they are read. Stages from then on
# estimate or extract the wires first and read the constraints after.
proc open_stage {name {constraints 1}} {
  read_db $::build_dir/$name.odb
  source $::platform/setRC.tcl
  level_settings
  if {$constraints} {
    read_constraints
  }
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

# Placed cells without taps, end caps and fillers, and their threshold flavours
proc report_cells {} {
  set cells 0
  set flavours {L 0 R 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER)} [$master getName]]} {
      continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
  puts [format "cells %d (LVT %d, RVT %d, SLVT %d, SLVT share %.1f%%)" $cells \
    [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] \
    [expr {100.0 * [dict get $flavours SL] / max($cells, 1)}]]
}

proc report_stage {name} {
  report_cells
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  puts [format "wns %.1f ps" $wns]
  puts [format "tns %.1f ps" $tns]
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $::build_dir/$name.paths.rpt
  report_checks -path_delay max -group_path_count 200 -format end > $::build_dir/$name.ends.rpt
  report_design_area
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build_dir/$name.drv.rpt
}

proc report_hold {name} {
  puts [format "whs %.1f ps" [sta::worst_slack -min]]
  puts [format "ths %.1f ps" [sta::total_negative_slack -min]]
  report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -digits 1 > $::build_dir/$name.hold.rpt
}

proc report_clocks {name} {
  report_clock_skew -digits 1 > $::build_dir/$name.skew.rpt
  report_clock_latency -digits 1 >> $::build_dir/$name.skew.rpt
}

# Utilization as the plan defines it: cells and SRAMs over the core less the
# partitions' footprints (a partition has none of either, so there it is
# cells over core)
proc utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set sram_area 0.0
  set partition_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match FILLER* [$master getName]]} {
      continue
    } elseif {[$master getName] eq "ccu_port"} {
      set partition_area [expr {$partition_area + $area}]
    } elseif {[$master isBlock]} {
      set sram_area [expr {$sram_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set free_area [expr {$core_area - $partition_area}]
  return [list [expr {($cell_area + $sram_area) / $free_area}] $cell_area $sram_area $free_area]
}

proc report_utilization {} {
  lassign [utilization] share cells srams free
  puts [format "utilization %.1f%% (cells %.1f um2, SRAMs %.1f um2, free core %.1f um2)" \
    [expr {100 * $share}] $cells $srams $free]
}
