# TILE_END_MAX on the signed-off database of release 1.0
#
# Reads the signed-off final.odb (START_DB) and its slow-corner parasitics (START_SPEF), and the edit list
# that eco/cones.py wrote from the synthesized netlists of the signed-off and the patched RTL (EDITS). It
# adds the new registers, clock gates and cones, moves the changed register and gate inputs onto their new
# cones, removes the gates that no longer drive anything, places the new cells with every other cell locked,
# clocks them from the existing tree, stitches the new flops into scan chains of their own clock and routes
# the changed nets. The result is $build/route.odb, which the hold ECO and final stages of the flow then
# take as they take the routed database of the block.
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow timing.tcl]

read_db $::env(START_DB)
design_settings {L R SL}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Clock arrivals of the signed-off layout
# Taken once, with its own parasitics, before any edit. New clock pins are tapped where these arrivals put
# their flops on the mean of all flops.
read_spef -corner ss $::env(START_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_arrival {iterm} {
  set value [get_property -object_type pin [pin_name $iterm] arrival_max_rise]
  return [expr {$value eq "" ? "" : $value}]
}

proc is_buffer_master {master} {
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

proc is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# The clock gate above a flop or gate clock pin, or "" for the ungated tree
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      return [$cell getName]
    }
    if {![is_buffer_master $master]} {
      return ""
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

# Tree nets below a net, through buffers only
proc tree_nets {net} {
  set found [list $net]
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer_master [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend found $output
          lappend pending $output
        }
      }
    }
  }
  return $found
}

proc pin_slew {iterm} {
  set value [get_property -object_type pin [pin_name $iterm] slew_max_rise]
  return [expr {$value eq "" ? 0.0 : $value}]
}

# Per tree net: name, mean arrival of its loads, their places, the number of flops on it and the worst
# slew at its loads
proc net_profile {net} {
  set total 0.0
  set count 0
  set flops 0
  set places {}
  set slew 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set arrival [pin_arrival $iterm]
    if {$arrival eq ""} {
      continue
    }
    set total [expr {$total + $arrival}]
    set slew [expr {max($slew, [pin_slew $iterm])}]
    incr count
    if {[is_flop [$iterm getInst]]} {
      incr flops
    }
    lassign [$iterm getAvgXY] ok x y
    lappend places [list $x $y]
  }
  if {$count == 0} {
    return ""
  }
  return [list [$net getName] [expr {$total / $count}] $places $flops $slew]
}

set clock_means [dict create]
set ungated_nets [dict create]
foreach clock {clk hclk} {
  set arrivals [register_arrivals $clock]
  dict set clock_means $clock [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set profiles {}
  foreach net [tree_nets [[$block findBTerm $clock] getNet]] {
    set profile [net_profile $net]
    if {$profile ne ""} {
      lappend profiles $profile
    }
  }
  dict set ungated_nets $clock $profiles
  puts [format "ECO: %s flops at %.1f ps on the mean, %d ungated tree nets" $clock \
    [dict get $clock_means $clock] [llength $profiles]]
}

proc gate_leaf_profiles {gate_name} {
  global block
  set gate [$block findInst $gate_name]
  set profiles {}
  foreach net [tree_nets [[$gate findITerm GCLK] getNet]] {
    set profile [net_profile $net]
    if {$profile ne "" && [lindex $profile 3] > 0} {
      lappend profiles $profile
    }
  }
  return $profiles
}

# Names
# The edit list uses the netlist's names. Registers and gates of the database carry the same names with
# their brackets escaped and, for registers, Yosys's cell type as a suffix that the change may alter.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc base_name {name} {
  regsub {\$_[A-Z0-9_]+_$} [string map {\\[ [ \\] ]} $name] {} plain
  return $plain
}
set by_base [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match ICG* $master]} {
    dict set by_base [base_name [$inst getName]] $inst
  }
}

# Fillers go, and come back in the final stage
remove_fillers
global_route -start_incremental

# Edit list
set edits [dict create cell {} net {} pin {} leaf {} endpoint {} clock {}]
set file [open $::env(EDITS)]
foreach line [split [string trim [read $file]] "\n"] {
  set kind [lindex $line 0]
  if {![dict exists $edits $kind]} {
    error "eco: unparsed line in the edit list: $line"
  }
  dict lappend edits $kind [lrange $line 1 end]
}
close $file

# Nets
set nets [dict create]
set touched {}
set index 0
foreach item [dict get $edits net] {
  set name [lindex $item 0]
  dict set nets $name [odb::dbNet_create $block tile_end_max_net_$index]
  incr index
}

# The net that an existing register output or port feeds its logic on: a port net runs through its hold
# and input buffers first.
proc port_logic_net {port} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco: no port $port"
  }
  set net [$bterm getNet]
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![is_buffer_master [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm Y] getNet]
  }
}

foreach item [dict get $edits leaf] {
  lassign $item name kind source pin
  switch $kind {
    reg {
      set source [base_name $source]
      if {![dict exists $by_base $source]} {
        error "eco: no register or gate $source in the database"
      }
      set net [[[dict get $by_base $source] findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "eco: $source/$pin drives no net"
      }
    }
    port {
      set net [port_logic_net $name]
    }
    default {
      error "eco: leaf kind $kind of $name is not handled"
    }
  }
  dict set nets $name $net
  lappend touched [$net getName]
}

# Cells
# New registers take the flow's scan flop, SDFHx1, under their register names, and new gates the kit's ICG.
set by_name [dict create]
set new_insts {}
set new_flops {}
set new_gates {}
set index 0
foreach item [dict get $edits cell] {
  lassign $item name master
  if {[string match DFFHQNx* $master]} {
    set master [string map {DFFHQN SDFH} $master]
    set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
    lappend new_flops $inst
  } elseif {[string match ICG* $master]} {
    set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
    lappend new_gates $inst
  } else {
    set inst [odb::dbInst_create $block [$db findMaster $master] tile_end_max_cell_$index]
    incr index
  }
  if {$inst eq "NULL"} {
    error "eco: could not create $name ($master)"
  }
  dict set by_name $name $inst
  lappend new_insts $inst
}
foreach item [dict get $edits pin] {
  lassign $item name pin net
  [[dict get $by_name $name] findITerm $pin] connect [dict get $nets $net]
}

# Changed register and gate inputs
set old_nets {}
foreach item [dict get $edits endpoint] {
  lassign $item name pin bit net
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the database"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend old_nets $old
    lappend touched [$old getName]
  }
  $iterm disconnect
  $iterm connect [dict get $nets $net]
}
puts "ECO: [llength $new_insts] new cells ([llength $new_flops] flops, [llength $new_gates] clock gates),\
  [llength [dict get $edits endpoint]] inputs moved"

# Sweep
# Gates whose outputs no longer reach a load go, and then those that drove only them.
set removed {}
set pending $old_nets
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$loads > 0 || $driver eq "NULL"} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [is_flop $driver] || [string match ICG* [$master getName]]} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
      lappend touched [[$iterm getNet] getName]
    }
  }
  lappend removed [list [$driver getName] [$master getName]]
  odb::dbInst_destroy $driver
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
  lappend pending {*}$inputs
}
puts "ECO: [llength $removed] cells removed"

# Placement
# Each new cell starts at the centre of the pins it connects to, in rounds so that cells joined only to
# other new cells follow them, and is then legalized with every other cell locked.
set core [$block getCoreArea]
set locations [dict create]
foreach inst $new_insts {
  dict set locations [$inst getName] ""
}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $new_insts {
    set sx 0.0
    set sy 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} {
          continue
        }
        if {[dict exists $locations [$peer getName]]} {
          set place [dict get $locations [$peer getName]]
          if {$place eq ""} {
            continue
          }
          lassign $place x y
        } else {
          lassign [$peer getLocation] x y
        }
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr count
      }
    }
    if {$count} {
      dict set locations [$inst getName] [list [expr {round($sx / $count)}] [expr {round($sy / $count)}]]
    }
  }
}
foreach inst $new_insts {
  set place [dict get $locations [$inst getName]]
  if {$place eq ""} {
    error "eco: [$inst getName] connects to nothing placed"
  }
  lassign $place x y
  set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc legalize_new {} {
  global block new_insts
  set new_names [dict create]
  foreach inst $new_insts {
    dict set new_names [$inst getName] 1
  }
  set kept {}
  foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] in {PLACED FIRM}} {
      lappend kept [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach item $kept {
    [lindex $item 0] setPlacementStatus [lindex $item 1]
  }
}
legalize_new
global_connect

proc distance_um {a b} {
  global dbu
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($dbu)}]
}

proc nearest_place {places location} {
  set best 1e9
  foreach place $places {
    set best [expr {min($best, [distance_um $place $location])}]
  }
  return $best
}

# Clocks
# A new flop behind an existing gate joins the nearest leaf net of that gate's tree, and a new flop on the
# bare clock the nearest ungated leaf whose flops lie within 10 ps of the mean. No leaf takes more than
# two new flops, to keep its slew and the arrival of its own flops where they were. A leaf whose signed-off
# worst clock pin slew at SS is 35 ps or more takes none: such a leaf is long or full, and the one of
# 44.4 ps (clknet_4_12__leaf_clk_regs, from 118 to 173 um across) rose to 62 ps at TT with two or three
# new flops, over the kit's 60 ps, where the leaves of 20 ps took two with no measurable change. The
# placement estimate could not judge this: it read no rise on that leaf.
set leaf_use [dict create]
set leaf_slew_limit 35.0
proc pick_leaf {profiles location} {
  global leaf_use leaf_slew_limit
  set ranked {}
  foreach profile $profiles {
    lassign $profile name mean places flops slew
    if {[dict exists $leaf_use $name] && [dict get $leaf_use $name] >= 2} {
      continue
    }
    if {$slew >= $leaf_slew_limit} {
      continue
    }
    lappend ranked [list [nearest_place $places $location] $name]
  }
  if {![llength $ranked]} {
    error "eco: no clock leaf left near $location"
  }
  set name [lindex [lsort -real -index 0 $ranked] 0 1]
  dict incr leaf_use $name
  return $name
}

set clocked_new [dict create]
set gate_taps {}
foreach item [dict get $edits clock] {
  lassign $item name clock_net
  set inst [dict get $by_name $name]
  set clock_pin [$inst findITerm CLK]
  set location [$inst getLocation]
  if {[dict exists $nets $clock_net]} {
    $clock_pin connect [dict get $nets $clock_net]
    [dict get $nets $clock_net] setSigType CLOCK
    continue
  }
  if {$clock_net in {clk hclk}} {
    set mean [dict get $clock_means $clock_net]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gate_taps [list $inst $clock_net]
      set candidates [dict get $ungated_nets $clock_net]
    } else {
      set candidates {}
      foreach profile [dict get $ungated_nets $clock_net] {
        if {[lindex $profile 3] > 0 && abs([lindex $profile 1] - $mean) <= 10.0} {
          lappend candidates $profile
        }
      }
    }
  } else {
    set net [$block findNet [db_name $clock_net]]
    if {$net eq "NULL"} {
      error "eco: no clock net $clock_net in the database"
    }
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set gate [[$iterm getInst] getName]
      }
    }
    if {$gate eq ""} {
      error "eco: clock net $clock_net has no driver"
    }
    set candidates [gate_leaf_profiles $gate]
  }
  set leaf [pick_leaf $candidates $location]
  $clock_pin connect [$block findNet $leaf]
  lappend touched $leaf
}

# Root buffers
# As the tree builder did for every gate of the block, a new gate with more than eight flops drives them
# through a BUFx12 at their centre, which keeps their clock slew under the kit's 60 ps (ICGx4 alone gave
# 64.8 ps at TT on 16 flops). The gate moves beside its buffer, since ICGx1 cannot drive a long wire: 24 um
# to the buffer gave 101.7 ps at its input at SS. The tree net that feeds the gate, chosen below, drives
# that wire instead.
set index 0
foreach gate $new_gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] <= 8} {
    continue
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] tile_end_max_clock_buffer_$index]
  set leaf [odb::dbNet_create $block tile_end_max_clock_net_$index]
  $leaf setSigType CLOCK
  set sx 0
  set sy 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    incr sx $x
    incr sy $y
    $iterm disconnect
    $iterm connect $leaf
  }
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $leaf
  $buffer setLocation [expr {$sx / [llength $sinks]}] [expr {$sy / [llength $sinks]}]
  $buffer setPlacementStatus PLACED
  $gate setLocation [expr {$sx / [llength $sinks]}] [expr {$sy / [llength $sinks]}]
  $gate setPlacementStatus PLACED
  lappend new_insts $buffer
  incr index
}
if {$index} {
  legalize_new
  global_connect
}

# New gates
# The delay from a new gate's clock pin to its flops is timed as placed, and the gate then moves to the
# ungated net within 80 um whose signed-off arrival puts its flops on the mean, counting 0.25 ps a um of
# wire. Nets whose signed-off slew is at the leaf limit are left out, such as the register file clocks
# (170 ps at the macro pins at SS); within 40 um, the gate of the port framing then found no net nearer
# than 26.6 ps to the mean.
# Clock wires are estimated on M5, as in the clock tree stage.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
foreach item $gate_taps {
  lassign $item gate clock
  set mean [dict get $clock_means $clock]
  set flop_arrivals {}
  foreach net [tree_nets [[$gate findITerm GCLK] getNet]] {
    foreach iterm [$net getITerms] {
      if {([$iterm isInputSignal] || [$iterm getIoType] eq "INPUT") && [is_flop [$iterm getInst]]} {
        lappend flop_arrivals [pin_arrival $iterm]
      }
    }
  }
  set subtree [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals] - [pin_arrival [$gate findITerm CLK]]}]
  set target [expr {$mean - $subtree}]
  set location [$gate getLocation]
  set ranked {}
  foreach profile [dict get $ungated_nets $clock] {
    lassign $profile name arrival places flops slew
    set distance [nearest_place $places $location]
    if {$distance <= 80.0 && $slew < $leaf_slew_limit} {
      lappend ranked [list [expr {abs($arrival + 0.25 * $distance - $target)}] $name $arrival]
    }
  }
  if {![llength $ranked]} {
    error "eco: no ungated clock net within 80 um of [$gate getName]"
  }
  lassign [lindex [lsort -real -index 0 $ranked] 0] error name arrival
  set clock_pin [$gate findITerm CLK]
  set old [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect [$block findNet $name]
  lappend touched $name
  puts [format "ECO: %s on %s (%.1f ps), its flops %.1f ps below it, %.1f ps off the mean" [$gate getName] \
    $name $arrival $subtree $error]
}

# Scan
# The chains are read from the database: scan_in to SI, and each flop's QN through hold buffers to the next
# SI. A new flop behind an existing gate goes between two flops of that gate, and the flops of a new gate,
# or of the bare clock, go as one group between two flops of different gates, so that shift paths cross
# the tree no more often than before. Each chain stays within 400 flops.
set chain_limit 400
set scan_enable_net [[[dict get $by_base u_ahb_regs.u_gate_shadow.u_icg] findITerm SE] getNet]
foreach gate $new_gates {
  [$gate findITerm SE] connect $scan_enable_net
}

proc scan_successor {net} {
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend seen [$current getName]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[is_buffer_master [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [lsearch -exact $seen [$output getName]] < 0} {
          lappend pending $output
        }
      }
    }
  }
  return ""
}

set chains {}
for {set chain 0} {[$block findBTerm scan_in\[$chain\]] ne "NULL"} {incr chain} {
  set order {}
  set si [scan_successor [[$block findBTerm scan_in\[$chain\]] getNet]]
  while {$si ne ""} {
    set flop [$si getInst]
    lappend order $flop
    set si [scan_successor [[$flop findITerm QN] getNet]]
  }
  lappend chains $order
}
puts "ECO: [llength $chains] chains read, [tcl::mathop::+ {*}[lmap order $chains {llength $order}]] flops"

# The clock port at the root of a clock pin's tree
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 60 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      set input [$cell findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "eco: the clock of [pin_name $iterm] reaches no port"
}

set new_gate_names [lmap gate $new_gates {$gate getName}]
set groups [dict create]
foreach flop $new_flops {
  set gate [clock_gate_of [$flop findITerm CLK]]
  set kind [expr {$gate ne "" && [lsearch -exact $new_gate_names $gate] < 0 ? "old" : "new"}]
  dict lappend groups [list $kind $gate [clock_root [$flop findITerm CLK]]] $flop
}
set chain_roots {}
set chain_gates {}
foreach order $chains {
  lappend chain_roots [clock_root [[lindex $order 0] findITerm CLK]]
  lappend chain_gates [lmap flop $order {clock_gate_of [$flop findITerm CLK]}]
}

# Scan enable
# Each new flop takes the scan enable leaf of its nearest existing flop, and no leaf takes more than two
# new flops, since the leaves were sized for their own loads.
set enable_leaves {}
foreach order $chains {
  foreach flop $order {
    lappend enable_leaves [list [$flop getLocation] [[$flop findITerm SE] getNet]]
  }
}
set enable_use [dict create]
proc scan_enable_leaf {flop} {
  global enable_leaves enable_use
  set location [$flop getLocation]
  set ranked {}
  foreach item $enable_leaves {
    lassign $item place net
    if {[dict exists $enable_use [$net getName]] && [dict get $enable_use [$net getName]] >= 2} {
      continue
    }
    lappend ranked [list [distance_um $place $location] $net]
  }
  set net [lindex [lsort -real -index 0 $ranked] 0 1]
  dict incr enable_use [$net getName]
  return $net
}

set chain_added [dict create]
dict for {key flops} $groups {
  lassign $key kind gate root
  set sx 0
  set sy 0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    incr sx $x
    incr sy $y
  }
  set centre [list [expr {$sx / [llength $flops]}] [expr {$sy / [llength $flops]}]]
  set best {}
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set order [lindex $chains $chain]
    set added [expr {[dict exists $chain_added $chain] ? [dict get $chain_added $chain] : 0}]
    if {[llength $order] + $added + [llength $flops] > $chain_limit} {
      continue
    }
    if {[lindex $chain_roots $chain] ne $root} {
      continue
    }
    set gates [lindex $chain_gates $chain]
    for {set i 0} {$i < [llength $order] - 1} {incr i} {
      set first [lindex $order $i]
      set first_gate [lindex $gates $i]
      set second_gate [lindex $gates [expr {$i + 1}]]
      if {$kind eq "old"} {
        if {$first_gate ne $gate || $second_gate ne $gate} {
          continue
        }
      } elseif {$first_gate eq $second_gate} {
        continue
      }
      set distance [distance_um [$first getLocation] $centre]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $chain $i]
      }
    }
  }
  if {![llength $best]} {
    error "eco: no place in a chain for the new flops of $key"
  }
  lassign $best distance chain i
  set order [lindex $chains $chain]
  set first [lindex $order $i]
  set second [lindex $order [expr {$i + 1}]]

  # Nearest neighbour order from the first flop of the pair
  set remaining $flops
  set ordered {}
  set here [$first getLocation]
  while {[llength $remaining]} {
    set best_index 0
    set best_distance 1e9
    for {set k 0} {$k < [llength $remaining]} {incr k} {
      set distance [distance_um [[lindex $remaining $k] getLocation] $here]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best_index $k
      }
    }
    set flop [lindex $remaining $best_index]
    lappend ordered $flop
    set here [$flop getLocation]
    set remaining [lreplace $remaining $best_index $best_index]
  }

  set si [$second findITerm SI]
  set source [$si getNet]
  lappend touched [$source getName]
  $si disconnect
  foreach flop $ordered {
    [$flop findITerm SI] connect $source
    [$flop findITerm SE] connect [scan_enable_leaf $flop]
    set source [[$flop findITerm QN] getNet]
    lappend touched [$source getName]
  }
  $si connect $source
  dict incr chain_added $chain [llength $ordered]
  puts [format "ECO: %d flops of %s into chain %d after %s, %.1f um from their centre" [llength $ordered] \
    $key $chain [$first getName] $distance]
}
dict for {chain added} $chain_added {
  puts "ECO: chain $chain has [expr {[llength [lindex $chains $chain]] + $added}] flops"
}

# Chain table for the shift simulation, in the form of the scan step's report
set report [open $build/scan_chains.rpt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order {}
  set si [scan_successor [[$block findBTerm scan_in\[$chain\]] getNet]]
  while {$si ne ""} {
    set flop [$si getInst]
    lappend order $flop
    set si [scan_successor [[$flop findITerm QN] getNet]]
  }
  if {[llength $order] > $chain_limit} {
    error "eco: chain $chain has [llength $order] flops"
  }
  puts $report "chain $chain clock [lindex $chain_roots $chain] length [llength $order]"
  foreach flop $order {
    puts $report "  [$flop getName]"
  }
}
close $report

# Electrical repair of the new nets
# The patched netlist comes from synthesis without buffers, so its wide nets (the snapshot and clear
# enables over the 208 holding bits, among them) break the slew limit at SS once placed. Slew and
# capacitance are repaired on the signal nets that a new cell connects to, as the global route stage
# repairs the block, with every other net and every cell of release 1.0 held by dont_touch, so that no
# signed-off net is buffered or cell resized. The 1.0 cells that such a net drives stay free, since a
# buffer cannot take over the load pin of a dont_touch cell (RSZ-3006); repair resizes only drivers. Clock and scan enable nets are left out: their loads are
# capped above. Buffers that the repair adds join the new cells and are legalized with them.
set repairable [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    if {[dict exists $enable_use [$net getName]] || [$net getName] eq [$scan_enable_net getName]} {
      continue
    }
    dict set repairable [$net getName] 1
  }
}
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set held_nets {}
set held_insts {}
set old_names [dict create]
foreach net [$block getNets] {
  if {![dict exists $repairable [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set repair_loads [dict create]
dict for {name flag} $repairable {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isInputSignal]} {
      dict set repair_loads [[$iterm getInst] getName] 1
    }
  }
}
foreach inst [$block getInsts] {
  dict set old_names [$inst getName] 1
  if {![dict exists $new_names [$inst getName]] && ![dict exists $repair_loads [$inst getName]] && \
      ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
set index 0
set resized 0
foreach inst [$block getInsts] {
  if {![dict exists $old_names [$inst getName]]} {
    $inst rename tile_end_max_repair_$index
    lappend new_insts $inst
    incr index
  }
}
puts "ECO: electrical repair of [dict size $repairable] nets added $index buffers"
if {$index} {
  legalize_new
  global_connect
}

# Nets to route again
# New and changed nets, nets that lost a removed cell, the clock leaves that took new flops, and the signal
# nets of every cell within a row of a new cell, whose pin access the new cell may block.
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched [$net getName]
    }
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach new $new_insts {
  set box [$new getBBox]
  set x0 [expr {[$box xMin] - $row_height}]
  set y0 [expr {[$box yMin] - $row_height}]
  set x1 [expr {[$box xMax] + $row_height}]
  set y1 [expr {[$box yMax] + $row_height}]
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
        lappend touched [$net getName]
      }
    }
  }
}

# A pin that lost its access in an earlier attempt (DRT-1231) has its net routed again as well.
set access_file $build/route_access.txt
if {[file exists $access_file]} {
  set file [open $access_file]
  foreach line [split [string trim [read $file]] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign [split [string map {\\ {}} $line] /] inst_name pin
    set inst [$block findInst [db_name $inst_name]]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
      error "eco: no pin $line from $access_file"
    }
    lappend touched [[[$inst findITerm $pin] getNet] getName]
    puts "ECO: $line had no access point, its net is routed again"
  }
  close $file
}

set touched [lsort -unique $touched]
set rerouted 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO: [llength $touched] nets to route, $rerouted of them lose their wires"

# Record of the edit, for the run record and the frozen table
set record [open $build/tile_end_max_cells.txt w]
foreach inst $new_insts {
  puts $record "added [$inst getName] [[$inst getMaster] getName]"
}
foreach item $removed {
  puts $record "removed [lindex $item 0] [lindex $item 1]"
}
close $record

# Routing settings of the global route stage
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.15
global_route -end_incremental -congestion_report_file $build/route_congestion.rpt

# Clock rules
# As in the hold ECO stage: the rule is lifted from every net that keeps its wires for this route and put
# back afterwards, since the router reads routed wires back without the taper they had at the pins.
set rules [dict create]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
    dict set rules [$net getName] $rule
    $net setNonDefaultRule NULL
  }
}
puts "ECO: clock rule lifted from [dict size $rules] routed nets"

detailed_route -output_drc $build/route_drc.rpt -drc_report_iter_step 1 -verbose 1
dict for {name rule} $rules {
  [$block findNet $name] setNonDefaultRule $rule
}
set drc_file [open $build/route_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file
puts "ECO: $drc_count violations after detailed route"
if {$drc_count > 0} {
  error "eco: $drc_count routing violations"
}
write_db $build/route.odb
