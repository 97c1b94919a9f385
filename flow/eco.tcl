# Setup and hold ECO on the routed database
#
# Detailed routing moves clock arrivals and port wires by up to 20 ps from the global-route estimate, so an
# endpoint that global-route repair left with its margin can miss setup or hold once routed. Setup at SS is
# first lifted to 5 ps by SLVT twins on the worst paths (below). Each hold endpoint
# under the ECO margin in either mode (eco_func.txt and eco_shift.txt, from eco_timing.tcl) is mended in
# place where it can be: the cell that drives its net takes its RVT twin, which has the same footprint and
# pins, so no wire changes. An endpoint that the swap does not lift to the margin gets delay cells on its
# own pin instead, legalized with every other cell locked, and only the touched nets and those of the cells
# beside the new ones are routed again. With no endpoint under the margin the routed database passes
# through unchanged.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] timing.tcl]

set margin $::env(ECO_MARGIN)
set delay_cell HB4xp67_ASAP7_75t_L
# The delay cell's own delay at its smallest load (ps, kit tables), rounded down, and the setup slack that
# an endpoint must keep for each cell.
set cell_delay [dict create ss 45.0 ff 25.0]
set setup_cost 60.0

read_db $build/$::env(ECO_START).odb
design_settings {L R SL}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set block [ord::get_db_block]

# Endpoints
# Per pin, the worst hold slack of both modes at each corner and the worst setup slack.
set hold [dict create]
set setup [dict create]
foreach mode {func shift} {
  set file [open $build/eco_$mode.txt]
  foreach line [split [string trim [read $file]] "\n"] {
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 5} {
      error "eco: unparsed line in eco_$mode.txt: $line"
    }
    lassign $line name hold_ss hold_ff setup_ss setup_ff
    foreach {corner slack} [list ss $hold_ss ff $hold_ff] {
      if {$slack ne "none" && (![dict exists $hold $name $corner] || $slack < [dict get $hold $name $corner])} {
        dict set hold $name $corner $slack
      }
    }
    foreach slack [list $setup_ss $setup_ff] {
      if {$slack ne "none" && (![dict exists $setup $name] || $slack < [dict get $setup $name])} {
        dict set setup $name $slack
      }
    }
  }
  close $file
}

# Routed timing in func, which times every register (see eco_timing.tcl)
foreach corner {ss ff} {
  read_spef -corner $corner $build/eco_$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set setup_before [sta::worst_slack -max]

proc hold_slack {name corner} {
  set path_end [find_timing_paths -path_delay min -scenes $corner -to [get_pins $name]]
  return [expr {[llength $path_end] ? [get_property $path_end slack] : 1e9}]
}

# Clock leaves
# Sign-off holds clock pins to 60 ps at TT, which the leaves read at about 0.97 of their SS slew. A tree
# buffer whose loads see more than 55 ps at SS is moved to the centre of its loads, and its input and output
# nets are routed again below. Timing repair can leave a leaf buffer far from its flops (40 um from the 19
# flops of one bank's S3 gate, 63.0 ps at SS), where the wire sets the slew and an SLVT twin gains about 1 ps.
set slew_bound 55.0
set far_buffers [dict create]
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $slew_bound} {
    continue
  }
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  set inst [$driver getInst]
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    error "eco: clock pin [get_full_name $pin] at $slew ps is driven by [$inst getName], which is no tree buffer"
  }
  if {![dict exists $far_buffers [$inst getName]] || $slew > [dict get $far_buffers [$inst getName]]} {
    dict set far_buffers [$inst getName] $slew
  }
}
dict for {name slew} $far_buffers {
  puts [format "ECO: clock leaf of %s at %.1f ps at SS" $name $slew]
}

# Setup swaps
# Routing can leave a few endpoints short of setup at SS. On the worst path, the LVT or RVT cell with the
# longest arc takes its SLVT twin, which has the same footprint and pins, so no wire changes, and timing is
# updated before the next swap. A swap stands only if the hold slack through the cell stays at the margin at
# both corners, or no worse where it was already under it.
set setup_target 5.0
set setup_swaps 0
set tried {}
proc through_hold {pin corner} {
  set path_end [find_timing_paths -path_delay min -scenes $corner -through $pin]
  return [expr {[llength $path_end] ? [get_property $path_end slack] : 1e9}]
}
while {[sta::worst_slack -max] < $setup_target && $setup_swaps < 200} {
  set path_end [lindex [find_timing_paths -path_delay max -scenes ss -group_path_count 1 -sort_by_slack] 0]
  set best ""
  set best_delay 0.0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [[$inst getMaster] getName]
      set delay [expr {$arrival - $previous}]
      if {[regexp {_ASAP7_75t_(L|R)$} $master] && [$inst getName] ni $tried && $delay > $best_delay} {
        set best $pin
        set best_delay $delay
      }
    }
    set previous $arrival
  }
  if {$best eq ""} {
    break
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $best]]
  set master [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin_name
  set twin [[ord::get_db] findMaster $twin_name]
  lappend tried [$inst getName]
  if {$twin eq "NULL"} {
    continue
  }
  set hold_before [dict create ss [through_hold $best ss] ff [through_hold $best ff]]
  set setup_worst [sta::worst_slack -max]
  $inst swapMaster $twin
  set kept 1
  foreach corner {ss ff} {
    set slack [through_hold $best $corner]
    if {$slack < $margin && $slack < [dict get $hold_before $corner]} {
      set kept 0
    }
  }
  if {$kept} {
    incr setup_swaps
    puts [format "ECO: setup %.1f ps, %s %s to %s (%.1f ps arc), setup WNS %.1f ps" $setup_worst [$inst getName] \
      $master $twin_name $best_delay [sta::worst_slack -max]]
  } else {
    $inst swapMaster [[ord::get_db] findMaster $master]
    puts "ECO: swap of [$inst getName] to $twin_name undone, it takes hold through the cell under $margin ps"
  }
}
puts [format "ECO: %d setup swaps, setup WNS %.1f ps (target %.1f ps)" $setup_swaps [sta::worst_slack -max] $setup_target]
report_corners "ECO after setup swaps"
set setup_before [sta::worst_slack -max]

# Flavour swaps
# The driver's RVT twin is slower by about a quarter. The swap stands if both corners reach the margin and
# setup is no worse anywhere than before. ECO_SWAPS=0 leaves every driver as it is, so that the delay cell
# path can be tried on an endpoint that a swap would mend.
set swapped {}
dict for {name slacks} $hold {
  if {!$::env(ECO_SWAPS) || [string first / $name] < 0} {
    continue
  }
  set driver [[[sta::sta_to_db_pin [get_pins $name]] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|SL)$} $master {_ASAP7_75t_R} twin_name]} {
    continue
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL"} {
    continue
  }
  $inst swapMaster $twin
  set after [dict create ss [hold_slack $name ss] ff [hold_slack $name ff]]
  set setup_after [sta::worst_slack -max]
  if {[dict get $after ss] >= $margin && [dict get $after ff] >= $margin && $setup_after >= min($setup_before, 0.0)} {
    puts [format "ECO: %s %s to %s, hold ss %.2f ff %.2f ps, setup WNS %.1f ps" $name [$inst getName] \
      $twin_name [dict get $after ss] [dict get $after ff] $setup_after]
    lappend swapped $name
  } else {
    $inst swapMaster [[ord::get_db] findMaster $master]
    puts [format "ECO: %s swap of %s undone, hold ss %.2f ff %.2f ps, setup WNS %.1f ps" $name \
      [$inst getName] [dict get $after ss] [dict get $after ff] $setup_after]
  }
}
foreach name $swapped {
  dict unset hold $name
}
puts "ECO: [llength $swapped] endpoints mended by flavour swaps"
report_corners "ECO after swaps"

# Cells per pin: enough to lift the worse corner to the margin
set plan {}
dict for {name slacks} $hold {
  if {[string first / $name] < 0} {
    error "eco: hold endpoint $name is a port, which a delay cell on a pin cannot mend"
  }
  set cells 1
  dict for {corner slack} $slacks {
    set cells [expr {max($cells, int(ceil(($margin - $slack) / [dict get $cell_delay $corner])))}]
  }
  if {[dict exists $setup $name] && [dict get $setup $name] < $cells * $setup_cost + 20.0} {
    error "eco: $name has [dict get $setup $name] ps of setup slack, too little for $cells delay cells"
  }
  lappend plan [list $name $cells]
  puts "ECO: $name hold [dict get $slacks] setup [expr {[dict exists $setup $name] ? [dict get $setup $name] : "none"}], $cells delay cells"
}
puts "ECO: [llength $plan] endpoints to mend"

if {[llength $plan] || [dict size $far_buffers]} {
  # Routing settings of the global route stage
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.4
  set_global_routing_layer_adjustment M4-M7 0.15

  # Delay cells
  set placed_status [dict create]
  foreach inst [$block getInsts] {
    dict set placed_status [$inst getName] [$inst getPlacementStatus]
  }
  global_route -start_incremental
  set touched {}
  set new_insts {}

  # Far leaf buffers to the centre of their loads
  set moved {}
  dict for {name slew} $far_buffers {
    set inst [$block findInst $name]
    set output [[$inst findITerm Y] getNet]
    set x 0
    set y 0
    set loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok load_x load_y
        incr x $load_x
        incr y $load_y
        incr loads
      }
    }
    set box [$inst getBBox]
    $inst setLocation [expr {$x / $loads - [$box getDX] / 2}] [expr {$y / $loads - [$box getDY] / 2}]
    lappend moved $name
    lappend new_insts $name
    lappend touched [$output getName] [[[$inst findITerm A] getNet] getName]
    puts "ECO: $name moved to the centre of its $loads loads"
  }
  set index 0
  foreach item $plan {
    lassign $item name cells
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
      error "eco: no single pin named $name"
    }
    set iterm [sta::sta_to_db_pin $pin]
    lappend touched [[$iterm getNet] getName]
    for {set cell 0} {$cell < $cells} {incr cell} {
      # The names are given, because insert_buffer crashes while making one of its own.
      insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] \
        -buffer_name eco_hold_$index -net_name eco_hold_net_$index
      # insert_buffer may add a suffix to the names, so the new cell is found as the pin's driver.
      set net [$iterm getNet]
      lappend new_insts [[[$net getFirstOutput] getInst] getName]
      lappend touched [$net getName]
      incr index
    }
  }

  # Legalization with every other cell locked
  dict for {name status} $placed_status {
    set inst [$block findInst $name]
    if {$status in {PLACED FIRM}} {
      $inst setPlacementStatus LOCKED
    }
  }
  foreach name $moved {
    [$block findInst $name] setPlacementStatus PLACED
  }
  detailed_placement
  dict for {name status} $placed_status {
    set inst [$block findInst $name]
    if {$status in {PLACED FIRM}} {
      $inst setPlacementStatus $status
    }
  }
  check_placement -verbose

  # Nets to route again
  # The touched nets, and the signal nets of every cell within a row of a new cell, whose pin access the
  # new cell may block. Clock nets keep their wires, so that the tree's arrivals stay as they were.
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach name $new_insts {
    set box [[$block findInst $name] getBBox]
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

  # A pin that lost its access in an earlier attempt (DRT-1231, listed in eco_access.txt) has its net routed
  # again as well.
  if {[file exists $build/eco_access.txt]} {
    set file [open $build/eco_access.txt]
    foreach line [split [string trim [read $file]] "\n"] {
      if {$line eq ""} {
        continue
      }
      set pin [get_pins [string map {\\ {}} $line]]
      if {[llength $pin] != 1} {
        error "eco: no single pin named $line in eco_access.txt"
      }
      lappend touched [[[sta::sta_to_db_pin $pin] getNet] getName]
      puts "ECO: $line had no access point, its net is routed again"
    }
    close $file
  }
  set touched [lsort -unique $touched]
  foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: [llength $new_insts] delay cells, [llength $touched] nets to route again"
  global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt

  # Clock rules
  # The router reads routed wires back without the taper they had at the pins, so the clock rule's double
  # spacing gives about 2,200 violations to the rails at kept clock pins, which later passes leave in place.
  # The rule is lifted from every net that keeps its wires for this route and put back afterwards.
  set rules [dict create]
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
      dict set rules [$net getName] $rule
      $net setNonDefaultRule NULL
    }
  }
  puts "ECO: clock rule lifted from [dict size $rules] routed nets"

  # Detailed route
  set_routing_layers -signal M2-M7 -clock M4-M7
  detailed_route -output_drc $build/eco_drc.rpt -drc_report_iter_step 1 -verbose 1
  dict for {name rule} $rules {
    [$block findNet $name] setNonDefaultRule $rule
  }
  set drc_file [open $build/eco_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type} [read $drc_file]]
  close $drc_file
  puts "ECO: $drc_count violations after detailed route"
  if {$drc_count > 0} {
    error "eco: $drc_count routing violations"
  }
}
write_db $build/$::env(ECO_END).odb
