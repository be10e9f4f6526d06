# Procs shared by the measurement scripts in this folder

set script_dir [file dirname [file normalize [info script]]]
set root [file dirname $script_dir]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set out_dir $::env(SCRIPT_DIR)
file mkdir $out_dir

set passed 0
set failed 0
proc result {ok name detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

# A check that stops with an error counts as failed
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    result 0 $name "could not run: $message"
  }
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

# Layout of one stage from its DEF, with the test case's damage applied. A
# missing DEF fails, and ends the script unless the caller goes on without it.
set views_read 0
proc read_layout {stage {required 1}} {
  set def $::build_dir/$stage.def
  if {![file exists $def]} {
    result 0 inputs "$def is missing"
    if {$required} {
      finish
    }
    return 0
  }
  if {!$::views_read} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
      read_lef $lef
    }
    set ::views_read 1
  }
  set chip [[ord::get_db] getChip]
  if {$chip ne "NULL"} {
    odb::dbChip_destroy $chip
  }
  read_def $def
  set ::block [ord::get_db_block]
  set ::dbu [$::block getDbUnitsPerMicron]
  if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
  }
  return 1
}

# Cell libraries of one corner first, because the first Liberty read sets
# the time unit. The partition has a timing view per corner, and the SRAMs
# have only their typical view, which serves every corner.
proc read_corner_libs {corner} {
  suppress_message STA 1212
  foreach lib $::env(LIBS_$corner) {
    read_liberty $lib
  }
  foreach lib $::env(MACRO_LIBS) {
    regsub {_SS\.lib$} $lib "_$corner.lib" lib
    if {![file exists $lib]} {
      error "$lib is missing"
    }
    read_liberty $lib
  }
}

proc um2 {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# Tap, fill and decap cells carry no logic
proc physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# Table with a header row, columns as wide as their widest entry
proc print_table {header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  foreach row [concat [list $header] $rows] {
    set line {}
    set index 0
    foreach cell $row {
      lappend line [format "%-*s" [lindex $widths $index] $cell]
      incr index
    }
    puts [string trimright [join $line "  "]]
  }
}
