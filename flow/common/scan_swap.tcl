# Scan flops in place of plain ones
#
# Every DFFHQNx1 to x3 becomes the SDFH of the same size and flavour, keeps
# its name and nets, and gets scan_en on SE. SI stays open until the chains
# are stitched after the first global placement. Flops with an asynchronous
# reset (the reset synchronisers) have no scan twin and stay out.

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "scan_en port missing"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

set plain_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[123]_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} {
    lappend plain_flops $inst
  }
}

set swapped 0
foreach inst $plain_flops {
  regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size flavour
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

global_connect
puts "scan flops $swapped"
