# Area of the buffers that hold repair inserted, with each corner's hold slack
source [file join [file dirname [info script]] measure.tcl]

set stage $::env(SCRIPT_STAGE)
read_layout $stage

# Hold repair names every buffer it inserts hold<N>, whichever cell it picks
# (BUFx2, BUFx4 or an HB delay cell), and keeps the name through later
# resizing, and the ECO names the delay buffers that it puts before inputs
# by hand eco_hold<N>. No other step of the flow uses these prefixes, so the
# name is the rule.
set cells 0
set cell_area 0.0
set hold_cells {}
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [um2 $master]}]
  if {[regexp {^(eco_)?hold\d+$} [$inst getName]]} {
    dict incr hold_cells [$master getName]
    set hold_area [expr {$hold_area + [um2 $master]}]
  }
}
set hold_count [tcl::mathop::+ 0 {*}[dict values $hold_cells]]
set share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 100.0}]

puts "$level hold buffers, $stage layout"
print_table {cells cell_area_um2 hold_buffers hold_area_um2 share} \
  [list [list $cells [format %.1f $cell_area] $hold_count [format %.1f $hold_area] [format %.2f%% $share]]]
puts ""
set rows {}
foreach name [lsort [dict keys $hold_cells]] {
  lappend rows [list $name [dict get $hold_cells $name]]
}
if {[llength $rows] > 0} {
  print_table {hold_cell count} $rows
  puts ""
}

# Hold slack of the same layout, from the clock reports
set rows {}
set missing {}
foreach mode {func shift} {
  foreach corner {SS TT FF} {
    set figures $::env(FIGURES_DIR)/clock_${level}_${mode}_$corner.txt
    set slack -
    set total -
    if {![file exists $figures]} {
      lappend missing "$mode $corner"
    } else {
      set file [open $figures]
      set text [read $file]
      close $file
      if {![regexp -line {^stage (\S+) (\d+)$} $text -> figures_stage time]
          || $figures_stage ne $stage || $time != [file mtime $build_dir/$stage.def]} {
        lappend missing "$mode $corner (not from the present $stage layout)"
      } elseif {![regexp -line {^hold (\S+) (\S+)$} $text -> slack total]} {
        lappend missing "$mode $corner (no hold line)"
      }
    }
    lappend rows [list $mode $corner $slack $total]
  }
}
print_table {mode corner hold_slack_ps hold_total_ps} $rows
puts ""

result [expr {$share <= 7.0}] hold_buffer_area \
  [format "%d hold buffers, %.1f um2, %.2f%% of %.1f um2 of standard cells, limit 7%%" \
    $hold_count $hold_area $share $cell_area]
result [expr {[llength $missing] == 0}] hold_slack_reports \
  "clock reports of [expr {6 - [llength $missing]}] of 6 modes and corners[expr {[llength $missing] ? ", missing: [join $missing {, }]" : ""}]"
finish
