# Flow slack of a level against the placed goal or its pending figures

lassign $argv stage level log pending placed_goal
set failed 0

proc result {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failed
  }
}

proc read_lines {path} {
  set stream [open $path]
  set lines [split [read $stream] \n]
  close $stream
  return $lines
}

# Last figure of a kind (wns, whs) that the log reports
proc log_figure {kind} {
  set figure ""
  foreach line [read_lines $::log] {
    regexp "^$kind (\\S+) ps$" $line -> figure
  }
  return $figure
}

proc compare {name kind goal} {
  set figure [log_figure $kind]
  if {![string is double -strict $figure]} {
    result $name 0 "no $kind figure in $::log"
  } else {
    result $name [expr {$figure >= $goal}] "$::level $kind $figure ps against $goal ps"
  }
}

if {$stage eq "placed"} {
  # A placed miss stands only as far as the level's row in the open items
  # gives its figure, in the fixed phrase "placed setup S ps"
  set row_name placed_slack_[string map {ccu_ {}} $level]
  set goal $placed_goal
  foreach line [read_lines $pending] {
    if {![regexp "^$row_name\\s+(.*)$" $line -> reason]} {
      continue
    }
    if {![regexp {^placed setup (\S+) ps} $reason -> listed] || ![string is double -strict $listed]} {
      result open_items 0 "the $row_name row does not begin with \"placed setup S ps\""
      exit 1
    }
    puts "$row_name row: placed setup $listed ps"
    set goal [expr {min($goal, $listed)}]
    break
  }
  compare placed_setup wns $goal
} else {
  # A routed miss stands only as far as the level's slack row in the pending
  # list gives its figures, in the fixed phrase "routed setup S ps, hold H ps"
  set setup_goal 0
  set hold_goal 0
  foreach line [read_lines $pending] {
    if {![regexp "^$level:slack\\s+(.*)$" $line -> reason]} {
      continue
    }
    if {![regexp {^routed setup (\S+) ps, hold (\S+) ps} $reason -> setup_goal hold_goal]
        || ![string is double -strict $setup_goal] || ![string is double -strict $hold_goal]} {
      result pending 0 "the $level:slack row does not begin with \"routed setup S ps, hold H ps\""
      exit 1
    }
    puts "$level:slack row: routed setup $setup_goal ps, hold $hold_goal ps"
    break
  }
  compare routed_setup wns $setup_goal
  compare routed_hold whs $hold_goal
}

exit [expr {$failed > 0}]
