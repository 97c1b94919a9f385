# Scan insertion on the globally placed design: clock domains and chains stitched by location
# The flops were swapped for their scan twins ahead of global placement (scan_swap.tcl).
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 48
set chain_limit 400

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
puts "Scan: [llength $flops] scan flops to stitch"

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
# A shift path between two flops on different clock gates crosses the clock tree high up, where the 5%
# early and late derates on the two branches cost 25 to 40 ps of hold at FF, and such links needed a
# hold buffer each (12,619 cells when chains followed location alone). So the flops are grouped by
# clock net, which before the clock tree is the clock gate's output or the clock root: the groups are
# walked in a snake over the core by their centres, in bands of 16 um, and the flops of each group in a
# snake of their own in bands of 1.08 um (four rows). The core sequence is then cut at unit boundaries
# into 47 chains of nearly equal length; chain 47 holds the hclk flops in the same order.
proc snake {items band} {
  # items: {x y payload}; returns the payloads in a snake of bands of the given height (dbu)
  set keyed {}
  foreach item $items {
    lassign $item x y payload
    set row [expr {int(floor(double($y) / $band))}]
    set along [expr {$row % 2 == 0 ? double($x) : -double($x)}]
    lappend keyed [list $row $along $payload]
  }
  # lsort is a merge sort, so the second sort keeps the order along each band.
  set order {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

proc domain_order {units} {
  set groups [dict create]
  foreach unit $units {
    dict lappend groups [[[lindex $unit 0] findITerm CLK] getNet] $unit
  }
  set centres {}
  dict for {net members} $groups {
    set sx 0.0
    set sy 0.0
    foreach unit $members {
      lassign [unit_location $unit] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set count [llength $members]
    lappend centres [list [expr {$sx / $count}] [expr {$sy / $count}] $net]
  }
  set order {}
  foreach net [snake $centres [ord::microns_to_dbu 16.0]] {
    set items {}
    foreach unit [dict get $groups $net] {
      lassign [unit_location $unit] x y
      lappend items [list $x $y $unit]
    }
    lappend order {*}[snake $items [ord::microns_to_dbu 1.08]]
  }
  return [list $order [dict size $groups]]
}

lassign [domain_order [chain_units [dict get $domains clk]]] core_units core_groups
set core_chains [expr {$chain_count - 1}]
set total 0
foreach unit $core_units {
  incr total [llength $unit]
}
set chains {}
set order {}
set placed 0
foreach unit $core_units {
  lappend order {*}$unit
  incr placed [llength $unit]
  set chain [llength $chains]
  if {$chain < $core_chains - 1 && $placed >= round(double($total) * ($chain + 1) / $core_chains)} {
    lappend chains $order
    set order {}
  }
}
lappend chains $order
lassign [domain_order [chain_units [dict get $domains hclk]]] fabric_units fabric_groups
set order {}
foreach unit $fabric_units {
  lappend order {*}$unit
}
lappend chains $order
puts "Scan: $core_groups core clock groups, $fabric_groups fabric clock groups"

# Stitching
# SDFHx1 shifts in inverted (SI to QN), which the shift simulation accounts for.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst $flops {
  [$inst findITerm SE] connect $scan_enable
}

set scan_out_gate AND2x2_ASAP7_75t_L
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
  # Each port takes its chain's last QN through an AND gate with scan_en, so that scan_out is 0 outside
  # shift as the RTL has it, and never shows a data register that the reset leaves unknown.
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] scan_out_gate_$chain]
  set gated [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm A] connect $source
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $gated
  $scan_out connect $gated
  set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
  $gate setLocation [expr {[$pin_box xMin] + [ord::microns_to_dbu 3.0]}] [$pin_box yMin]
  $gate setPlacementStatus PLACED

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
