# The partition's parasitics cut off after their first 20,000 nets, as from
# an extraction that stopped part-way
# mode: shift
# corner: TT
# fails: parasitics: [0-9]+ drivers without parasitics
set file [open $port_spef]
set text [read $file]
close $file
set end -1
for {set net 0} {$net <= 20000} {incr net} {
  set end [string first "\n*D_NET " $text [expr {$end + 1}]]
}
set port_spef [file join $out_dir ccu_port.spef]
set file [open $port_spef w]
puts $file [string range $text 0 $end]
close $file
