# A partition netlist copy without its hold buffers, each load taking the
# net in front of the buffer chain that fed it
# mode: shift
# corner: FF
# fails: hold: shift FF .* failing endpoints \([0-9]{3,} in the partitions\)
set file [open $port_netlist]
set text [read $file]
close $file

# Hold repair names its buffers hold<N> and the ECO's eco_hold<N>, with
# output nets net<N> and eco_hold_net<N>
set buffer_pattern {\n \S+ (?:eco_)?hold\d+ \(\.A\(([^()]*)\),\s*\.Y\(((?:eco_hold_)?net\d+)\)\);}
set inputs {}
foreach {- input output} [regexp -all -inline $buffer_pattern $text] {
  dict set inputs $output [string trim $input]
}
puts "case: [dict size $inputs] hold buffers taken out"
regsub -all $buffer_pattern $text {} text

# Loads of a buffer take the net in front of its whole chain
set pieces {}
set from 0
foreach span [regexp -all -inline -indices {\((?:eco_hold_)?net\d+\)} $text] {
  lassign $span start end
  set net [string range $text $start+1 $end-1]
  if {![dict exists $inputs $net]} {
    continue
  }
  while {[dict exists $inputs $net]} {
    set net [dict get $inputs $net]
  }
  lappend pieces [string range $text $from $start-1] "($net )"
  set from [expr {$end + 1}]
}
lappend pieces [string range $text $from end]

set port_netlist [file join $out_dir ccu_port.v]
set file [open $port_netlist w]
puts -nonewline $file [join $pieces ""]
close $file
