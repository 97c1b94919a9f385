# Scan flop swap ahead of global placement, so that the placer spreads the scan flops at their own size
set block [ord::get_db_block]
set db [ord::get_db]

# Flop swap
# SDFHx1 to x3 have the D, CLK and QN pins of DFFHQNx1 to x3 and add SE and SI. odb swaps only masters
# with the same pins, so each flop is rebuilt in place under its own name with its connections, at the
# drive strength that synthesis gave it. The flops are not placed yet.
set names {}
foreach inst [$block getInsts] {
  if {[string match DFFHQNx* [[$inst getMaster] getName]]} {
    lappend names [$inst getName]
  }
}
set flops {}
foreach name $names {
  set inst [$block findInst $name]
  regexp {^DFFHQN(x[0-9])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> drive flavour
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  lappend flops $inst
}
puts "Scan: [llength $flops] flops rebuilt as SDFH"

