# Scan insertion on the globally placed design: flop swap, clock domains and chains stitched by location
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 48
set chain_limit 400

# Flop swap
# SDFHx1 to x3 have the D, CLK and QN pins of DFFHQNx1 to x3 and add SE and SI. odb swaps only masters
# with the same pins, so each flop is rebuilt in place under its own name with its connections, at the
# drive strength that placement gave it.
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
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend flops $inst
}
puts "Scan: [llength $flops] flops rebuilt as SDFH"

# Clock domains
# Each flop's clock net is traced back through clock gates and buffers to its clock port.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "scan: the clock of [$inst getName] reaches no port"
}

set domains [dict create clk {} hclk {}]
foreach inst $flops {
  set port [clock_port $inst]
  if {![dict exists $domains $port]} {
    error "scan: [$inst getName] is clocked from $port"
  }
  dict lappend domains $port $inst
}
puts "Scan: [llength [dict get $domains clk]] flops on clk, [llength [dict get $domains hclk]] on hclk"

# Synchronizer pairs
# The first stage of every synchronizer (the register stage1 of the synchronizer wrappers) is followed in
# its chain by the flop it drives, so no chain ends on a first stage and the stage feeds only its
# successor.
proc next_flop {inst} {
  set net [[$inst findITerm QN] getNet]
  set found {}
  set visited {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend visited [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $load
      } elseif {[string match {INV*} $master] || [string match {BUF*} $master]} {
        set out [[$load findITerm Y] getNet]
        if {$out ne "NULL" && [lsearch -exact $visited [$out getName]] < 0} {
          lappend pending $out
        }
      }
    }
  }
  return $found
}

proc chain_units {insts} {
  set first_stages {}
  set second_stages {}
  foreach inst $insts {
    if {[regexp {\.stage1(\\\[[0-9]+\\\])?\$} [$inst getName]]} {
      set successors [next_flop $inst]
      if {[llength $successors] != 1} {
        error "scan: synchronizer stage [$inst getName] drives [llength $successors] flops"
      }
      dict set first_stages [$inst getName] [lindex $successors 0]
      lappend second_stages [[lindex $successors 0] getName]
    }
  }
  set units {}
  foreach inst $insts {
    set name [$inst getName]
    if {[dict exists $first_stages $name]} {
      lappend units [list $inst [dict get $first_stages $name]]
    } elseif {[lsearch -exact $second_stages $name] < 0} {
      lappend units [list $inst]
    }
  }
  return $units
}

proc unit_location {unit} {
  lassign [[lindex $unit 0] getLocation] x y
  return [list $x $y]
}

# Chain order
# Core flops are cut into 47 bands of equal count from south to north, and each band is walked east
# along its lower half and back west along its upper half, so a chain starts and ends near its pins on
# the west edge. Chain 47 holds the hclk flops.
proc serpentine {units} {
  set keyed {}
  foreach unit $units {
    lassign [unit_location $unit] x y
    lappend keyed [list $y $x $unit]
  }
  set keyed [lsort -real -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set outward [lsort -real -index 1 [lrange $keyed 0 [expr {$half - 1}]]]
  set inward [lsort -real -decreasing -index 1 [lrange $keyed $half end]]
  set order {}
  foreach item [concat $outward $inward] {
    lappend order {*}[lindex $item 2]
  }
  return $order
}

set core_units [chain_units [dict get $domains clk]]
set keyed {}
foreach unit $core_units {
  lassign [unit_location $unit] x y
  lappend keyed [list $y $unit]
}
set keyed [lsort -real -index 0 $keyed]
set core_chains [expr {$chain_count - 1}]
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr {round(double([llength $keyed]) * ($chain + 1) / $core_chains)}]
  set units {}
  foreach item [lrange $keyed $start [expr {$end - 1}]] {
    lappend units [lindex $item 1]
  }
  lappend chains [serpentine $units]
  set start $end
}
lappend chains [serpentine [chain_units [dict get $domains hclk]]]

# Stitching
# SDFHx1 shifts in inverted (SI to QN), which the shift simulation accounts for.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst $flops {
  [$inst findITerm SE] connect $scan_enable
}

set report [open $build/scan_chains.rpt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  # A chain over the limit is stitched all the same and reported, so that placement and timing can
  # go on; the floorplan check fails it.
  if {[llength $order] == 0} {
    error "scan: chain $chain has no flops"
  } elseif {[llength $order] > $chain_limit} {
    puts "WARNING scan: chain $chain has [llength $order] flops, over the limit of $chain_limit"
  }
  set scan_in [$block findBTerm scan_in\[$chain\]]
  set source [$scan_in getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block scan_in\[$chain\]]
    $scan_in connect $source
  }
  foreach inst $order {
    [$inst findITerm SI] connect $source
    set source [[$inst findITerm QN] getNet]
  }

  # The RTL ties scan_out low; its tie cell goes and the port takes the last flop.
  set scan_out [$block findBTerm scan_out\[$chain\]]
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $source

  set clock [expr {$chain == $chain_count - 1 ? "hclk" : "clk"}]
  puts $report "chain $chain clock $clock length [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
}
close $report

set lengths {}
foreach order $chains {
  lappend lengths [llength $order]
}
puts "Scan: $chain_count chains, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], chain 47 [lindex $lengths end]"
