# Clock tree: register trees, register file clock taps, timing repair at both corners and legalization
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] timing.tcl]

read_db $build/place.odb
read_sdc constraints/func.sdc
design_settings {L R SL}
set block [ord::get_db_block]

# Clock wires
# The tree is estimated as routed on M5 (19 ohm/um) rather than with the kit's mean of 51 ohm/um,
# which would overstate insertion delay and make the builder stack buffers.
set_wire_rc -clock -layer M5

# Register file clock pins
# The builder would put the ten register files on a macro tree of their own, clocked well ahead of
# their flops. Their clock pins come off the tree here and are tapped onto the register tree below.
set register_file_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend register_file_insts $inst
  }
}
set clock_net [[$block findBTerm clk] getNet]
foreach inst $register_file_insts {
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] disconnect
  }
}
puts "CTS: [llength $register_file_insts] register files taken off [$clock_net getName]"

# Register trees
# BUFx12 buffers throughout keep the leaf slew well under the kit's 60 ps clock limit, and the root
# nets get the double-spacing rule.
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list [list $clock_buffer] \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -apply_ndr root_only \
  -repair_clock_nets
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_clock_figures "CTS tree"

# Register file clock taps
# Each facing pair of register files gets one buffer in its channel, fed from the ungated clk tree net
# that brings its clock pins closest to 40 ps ahead of the mean arrival at the flops that drive them.
# Nets within 40 um are tried in order of a predicted arrival, and the first within 5 ps is kept, else
# the best of eight.
proc tree_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [get_property [get_cells [$inst getName]] is_buffer]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[tree_nets $output]
      }
    }
  }
  return $found
}

proc driver_mean_arrival {inst} {
  set sinks [get_pins [$inst getName]/*_in*]
  set total 0.0
  set count 0
  foreach cell [get_fanin -to $sinks -startpoints_only -only_cells -flat] {
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    set clock_pins [get_pins -of_objects $cell -filter "is_clock == 1"]
    if {[llength $clock_pins] != 1} {
      continue
    }
    set total [expr {$total + [get_property $clock_pins arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc macro_clock_arrival {inst} {
  return [get_property [get_pins [$inst getName]/rclk] arrival_max_rise]
}

set wire_delay_per_um 0.25
# Arrival at a tap on a candidate net: the arrival at its nearest load, plus its wire to the tap
proc tap_estimate {loads location} {
  global wire_delay_per_um
  set best {}
  foreach load $loads {
    lassign $load x y arrival
    set distance [expr {(abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])) / 1000.0}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance [expr {$arrival + $wire_delay_per_um * $distance}]]
    }
  }
  return $best
}

# Clock gate balance
# The builder balances each gate's subtree but misjudges the gates against each other: the first full
# passes clocked the flops of bank 0 and 1 write gates 30 to 46 ps before the mean and those of small
# gates (3 to 24 flops, each behind its own BUFx16f root) 20 to 30 ps after it. A gate whose flops
# stray more than 15 ps from the mean has its clock pin moved to the ungated tree net, within 40 um,
# whose arrival brings the mean of its flops closest to the mean of all flops. The subtree below the
# gate stays as built, so its delay from the gate's clock pin is taken as fixed.
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return $cell
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc gate_clock_arrival {gate} {
  return [get_property [get_pins [string map {\\ {}} [$gate getName]]/CLK] arrival_max_rise]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    if {$arrival ne ""} {
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list $x $y $arrival]
    }
  }
  return $loads
}

# The gates of one pass are timed together in each round, but each keeps the net of its best round, so the
# final set of moves is never timed as a whole, and gates that share a new net can end 25 ps or more off.
# Each pass therefore starts again from the arrivals that the last one left, up to three passes.
for {set pass 1} {$pass <= 3} {incr pass} {
  set gate_flops [dict create]
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock] || [get_property $cell is_clock_gate]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals $arrival
    set gate [clock_gate_of $inst]
    if {$gate ne ""} {
      dict lappend gate_flops $gate $arrival
    }
  }
  set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  set gate_reach 40.0
  set strays {}
  dict for {gate flop_arrivals} $gate_flops {
    set gate_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
    if {[tcl::mathfunc::min {*}$flop_arrivals] < $mean_arrival - 15.0 || [tcl::mathfunc::max {*}$flop_arrivals] > $mean_arrival + 15.0} {
      set subtree [expr {$gate_mean - [gate_clock_arrival $gate]}]
      lappend strays [list $gate [expr {$mean_arrival - $subtree}] [expr {$gate_mean - $mean_arrival}]]
    }
  }
  puts [format "CTS: flops at %.1f ps on the mean, %d of %d clock gates more than 15 ps off" $mean_arrival \
    [llength $strays] [dict size $gate_flops]]
  if {![llength $strays]} {
    break
  }

  set gate_candidates {}
  foreach net [tree_nets $clock_net] {
    set loads [net_loads $net]
    if {[llength $loads]} {
      lappend gate_candidates [list [$net getName] $loads]
    }
  }

  # Each round moves every gate still off to its next candidate at once, then times them together.
  set gate_moves [dict create]
  foreach stray $strays {
    lassign $stray gate target offset
    lassign [$gate getLocation] x y
    set nearby {}
    foreach candidate $gate_candidates {
      lassign $candidate name loads
      lassign [tap_estimate $loads [list $x $y]] distance estimate
      if {$distance <= $gate_reach} {
        lappend nearby [list $name $estimate]
      }
    }
    dict set gate_moves [$gate getName] [dict create gate $gate target $target offset $offset \
      original [[$gate findITerm CLK] getNet] nearby $nearby correction 0.0 best_error 1e9 best_net "" done 0]
  }
  for {set round 0} {$round < 6} {incr round} {
    set trials {}
    dict for {name move} $gate_moves {
      if {[dict get $move done] || ![llength [dict get $move nearby]]} {
        continue
      }
      set ranked {}
      foreach item [dict get $move nearby] {
        lassign $item net_name estimate
        lappend ranked [list [expr {abs($estimate + [dict get $move correction] - [dict get $move target])}] $net_name $estimate]
      }
      lassign [lindex [lsort -real -index 0 $ranked] 0] predicted net_name estimate
      dict set gate_moves $name nearby [lsearch -all -inline -not -index 0 [dict get $move nearby] $net_name]
      set clock_pin [[dict get $move gate] findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect [$block findNet $net_name]
      lappend trials [list $name $net_name $estimate]
    }
    if {![llength $trials]} {
      break
    }
    estimate_parasitics -placement
    foreach trial $trials {
      lassign $trial name net_name estimate
      set move [dict get $gate_moves $name]
      set arrival [gate_clock_arrival [dict get $move gate]]
      set error [expr {$arrival - [dict get $move target]}]
      dict set gate_moves $name correction [expr {$arrival - $estimate}]
      if {abs($error) < abs([dict get $move best_error])} {
        dict set gate_moves $name best_error $error
        dict set gate_moves $name best_net $net_name
      }
      if {abs($error) < 5.0} {
        dict set gate_moves $name done 1
      }
    }
  }

  # Each gate then goes to its best net, or back to its own where no candidate did at least 3 ps better.
  dict for {name move} $gate_moves {
    set clock_pin [[dict get $move gate] findITerm CLK]
    set best_net [dict get $move best_net]
    $clock_pin disconnect
    if {$best_net ne "" && abs([dict get $move best_error]) < abs([dict get $move offset]) - 3.0} {
      $clock_pin connect [$block findNet $best_net]
      puts [format "CTS: %s %+.1f ps off, moved to %s, now %+.1f ps" $name [dict get $move offset] $best_net \
        [dict get $move best_error]]
    } else {
      $clock_pin connect [dict get $move original]
      puts [format "CTS: %s %+.1f ps off, stays on %s" $name [dict get $move offset] [[dict get $move original] getName]]
    }
  }
  # Tree buffers left without a load
  set removed 0
  set pruned 1
  while {$pruned} {
    set pruned 0
    foreach net [tree_nets $clock_net] {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [llength [$net getITerms]] == 1 && [$net getBTerms] eq ""} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
        incr removed
        set pruned 1
        break
      }
    }
  }
  puts "CTS: $removed tree buffers without a load removed"
  estimate_parasitics -placement
  report_clock_figures "CTS balanced, pass $pass"
}

set macro_lead 40.0
set tap_buffer BUFx6f_ASAP7_75t_L
set tap_reach 40.0
set candidates {}
foreach net [tree_nets $clock_net] {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    lappend loads [list $x $y $arrival]
  }
  if {[llength $loads]} {
    lappend candidates [list [$net getName] $loads]
  }
}
puts "CTS: [llength $candidates] ungated clk tree nets to tap from"

# A flipped register file pairs with the unflipped one that faces it across the nearest channel.
set pairs {}
foreach west $register_file_insts {
  if {[$west getOrient] ne "MY"} {
    continue
  }
  set gap 1e12
  foreach east $register_file_insts {
    set distance [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
    if {[$east getOrient] eq "R0" && $distance > 0 && $distance < $gap} {
      set gap $distance
      set partner $east
    }
  }
  dict set pairs [$west getName] [list $west $partner]
}

# The buffer's own delay is not known ahead, so each trial's error corrects the estimate for the next.
set tap_index 0
dict for {key members} $pairs {
  set target 0.0
  set pin_x 0
  set pin_y 0
  foreach inst $members {
    set target [expr {$target + [driver_mean_arrival $inst] - $macro_lead}]
    foreach pin {rclk wclk} {
      lassign [[$inst findITerm $pin] getAvgXY] ok x y
      incr pin_x $x
      incr pin_y $y
    }
  }
  set target [expr {$target / [llength $members]}]
  set pin_count [expr {2 * [llength $members]}]
  set location [list [expr {$pin_x / $pin_count}] [expr {$pin_y / $pin_count}]]

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tap_buffer] register_file_clock_tap_$tap_index]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block register_file_clock_$tap_index]
  $tap_net setSigType CLOCK
  [$buffer findITerm Y] connect $tap_net
  foreach inst $members {
    foreach pin {rclk wclk} {
      [$inst findITerm $pin] connect $tap_net
    }
  }

  set nearby {}
  foreach candidate $candidates {
    lassign $candidate name loads
    lassign [tap_estimate $loads $location] distance estimate
    if {$distance <= $tap_reach} {
      lappend nearby [list $name $estimate]
    }
  }
  set correction 25.0
  set best_error 1e9
  set best_net ""
  for {set trial 0} {$trial < 8 && [llength $nearby]} {incr trial} {
    set ranked {}
    foreach item $nearby {
      lassign $item name estimate
      lappend ranked [list [expr {abs($estimate + $correction - $target)}] $name $estimate]
    }
    lassign [lindex [lsort -real -index 0 $ranked] 0] predicted_error name estimate
    set nearby [lsearch -all -inline -not -index 0 $nearby $name]
    set net [$block findNet $name]
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set arrival [macro_clock_arrival [lindex $members 0]]
    set error [expr {$arrival - $target}]
    set correction [expr {$arrival - $estimate}]
    puts [format "CTS: tap %d trial %d from %s, arrival error %.1f ps" $tap_index $trial $name $error]
    if {abs($error) < abs($best_error)} {
      set best_error $error
      set best_net $net
    }
    [$buffer findITerm A] disconnect
    if {abs($error) < 5.0} {
      break
    }
  }
  [$buffer findITerm A] connect $best_net
  puts [format "CTS: tap %d for %s fed from %s, %.1f ps from its target" $tap_index \
    [join [lmap inst $members {$inst getName}] ", "] [$best_net getName] $best_error]
  incr tap_index
}
detailed_placement
estimate_parasitics -placement

# Register file offsets
foreach inst $register_file_insts {
  set drivers [driver_mean_arrival $inst]
  set arrival [macro_clock_arrival $inst]
  puts [format "CTS: %s clock at %.1f ps, its drivers at %.1f ps, lead %.1f ps" [$inst getName] $arrival \
    $drivers [expr {$drivers - $arrival}]]
}

# Constraints on the built tree
# The port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
report_corners "CTS before repair"

# Scan enable left free
# Shift paths (QN to SI) then get hold repair as well. scan_en itself is a constant in both signed-off
# modes, so its own paths are left out here. With scan_en free the chain ends reach scan_out through
# their gates, whose setup the func budget of 1.0 ns cannot hold and shift mode times instead.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_false_path -setup -to [get_ports scan_out*]

# Timing repair at both corners
# The kit's hold buffers (HB*xp67) are barred with the other fractional cells, and are freed here for
# hold repair only.
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 15
mend_hold HB4xp67_ASAP7_75t_L 3

# Electrical repair after hold repair
# Hold repair hangs weak delay cells on shift links, and on the links between clock groups they drive
# long wires: the first full pass left 22 scan inputs over the slow corner's 320 ps slew limit. Repair
# buffers or sizes them with a margin, and hold repair then mends what the new buffers changed.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -hold -hold_margin 15
detailed_placement
optimize_mirroring
check_placement -verbose

# Figures
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_corners "CTS after repair"
report_clock_figures "CTS final"
foreach inst $register_file_insts {
  set drivers [driver_mean_arrival $inst]
  set arrival [macro_clock_arrival $inst]
  puts [format "CTS: %s lead %.1f ps" [$inst getName] [expr {$drivers - $arrival}]]
}
sta::redirect_file_begin $build/cts_timing.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
report_design_area

write_db $build/cts.odb
