# Floorplan and scan targets on a placed database (openroad -exit scripts/check_floorplan.tcl)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/place.odb"}]
set synth_report [expr {[info exists ::env(CHECK_SYNTH_REPORT)] ? $::env(CHECK_SYNTH_REPORT) : "build/flow/synth_stat.rpt"}]
set flow_settings flow/common.tcl

set passed 0
set failed 0
proc result {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

if {![file exists $database]} {
  puts "FAIL database: $database does not exist"
  puts "floorplan check: 0 passed, 1 failed"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# Outline
# Frozen at RTL freeze: die 208.224 x 130.140 um, core 203.904 x 125.820 um at (2.16, 2.16).
set frozen_die {0.0 0.0 208.224 130.140}
set frozen_core {2.16 2.16 206.064 127.98}
set die_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set core_box [list $core_x0 $core_y0 $core_x1 $core_y1]
set exact 1
foreach actual [concat $die_box $core_box] wanted [concat $frozen_die $frozen_core] {
  if {abs($actual - $wanted) > 0.0005} {
    set exact 0
  }
}
result $exact outline_frozen [format "die %.3f x %.3f um, core %.3f x %.3f um at (%.3f, %.3f) (frozen 208.224 x 130.140, 203.904 x 125.820 at (2.160, 2.160))" \
  [um [$die dx]] [um [$die dy]] [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_x0 $core_y0]
set aspect [expr {double([$die dx]) / [$die dy]}]
result [expr {abs($aspect - 1.6) < 0.002}] outline_aspect [format "die %.4f to 1 (1.6 wanted)" $aspect]

# Starting utilization
# Synthesized cells plus macros over the core, from the synthesis report's cell areas and the macros' LEF.
set macro_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set placed_area [expr {$placed_area + $area}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  }
}
if {[file exists $synth_report]} {
  set text [read [set channel [open $synth_report]]]
  close $channel
  set chip_area 0.0
  regexp {Chip area for module [^:]*: ([0-9.]+)} $text -> chip_area
  set macro_lib_area 0.0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*[0-9]+\s+([0-9.Ee+]+)\s+fakeregfile_} $line -> area]} {
      set macro_lib_area [expr {$macro_lib_area + $area}]
    }
  }
  set cell_area [expr {$chip_area - $macro_lib_area}]
  set start [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  result [expr {abs($start - 48.0) <= 0.5}] starting_utilization [format \
    "(%.1f um2 of cells + %.1f um2 of macros) over %.1f um2 = %.2f%% (48%% wanted)" $cell_area $macro_area $core_area $start]
} else {
  result 0 starting_utilization "no synthesis report at $synth_report"
}
set now [expr {100.0 * $placed_area / $core_area}]
result [expr {$now >= 47.5 && $now <= 65.0}] placed_utilization [format "%.2f%% with taps, scan and repair, no filler or decap (47.5%% to 65%%)" $now]

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set counts {}
foreach inst $macros {
  dict incr counts [[$inst getMaster] getName]
}
set banks [expr {[dict exists $counts fakeregfile_64x64] ? [dict get $counts fakeregfile_64x64] : 0}]
set merges [expr {[dict exists $counts fakeregfile_128x64] ? [dict get $counts fakeregfile_128x64] : 0}]
result [expr {$banks == 8 && $merges == 2 && [llength $macros] == 10}] macro_count \
  "$banks fakeregfile_64x64 and $merges fakeregfile_128x64 of [llength $macros] macros"

set bad {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY} || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
  }
}
result [expr {[llength $bad] == 0}] macro_orientation [expr {[llength $bad] ? [join $bad ", "] : "all N or FN and fixed"}]

set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[um [$box yMin]] != $core_y0 || [um [$box xMin]] < $core_x0 || [um [$box xMax]] > $core_x1} {
    lappend bad [$inst getName]
  }
}
result [expr {[llength $bad] == 0}] macro_band [expr {[llength $bad] ? "off the south core edge: [join $bad ", "]" : "every macro inside the core and flush with its south edge"}]

# Band order, facing pairs and gaps
set band {}
foreach inst $macros {
  lappend band [list [um [[$inst getBBox] xMin]] $inst]
}
set band [lsort -real -index 0 $band]
set edges [list $core_x0]
set orients {}
foreach item $band {
  set box [[lindex $item 1] getBBox]
  lappend edges [um [$box xMin]] [um [$box xMax]]
  lappend orients [[lindex $item 1] getOrient]
}
lappend edges $core_x1
set gaps {}
foreach {left right} $edges {
  lappend gaps [expr {round(($right - $left) * 1000) / 1000.0}]
}
set bad {}
foreach gap $gaps {
  if {$gap < 0 || ($gap > 0 && $gap < 14.0)} {
    lappend bad $gap
  }
}
result [expr {[llength $bad] == 0}] macro_gaps "gaps from west to east [join $gaps " "] um (0 or at least 14)"

set pairs_ok [expr {[llength $orients] == 10}]
for {set index 0} {$index < [llength $orients]} {incr index 2} {
  if {[lindex $orients $index] ne "MY" || [lindex $orients [expr {$index + 1}]] ne "R0"} {
    set pairs_ok 0
  }
}
set channels {}
set backs {}
for {set index 1} {$index < 10} {incr index} {
  if {$index % 2} {
    lappend channels [lindex $gaps [expr {$index + 0}]]
  } elseif {$index < 8} {
    lappend backs [lindex $gaps $index]
  }
}
foreach channel $channels {
  if {abs($channel - 14.0) > 0.001} {
    set pairs_ok 0
  }
}
foreach back $backs {
  if {$back != 0} {
    set pairs_ok 0
  }
}
result $pairs_ok macro_pairs "orientations [join $orients " "], channels [join $channels " "] um, backs [join $backs " "] um"

set ahb_region [lindex $gaps 0]
set merge_gap [lindex $gaps 8]
set east_gap [lindex $gaps end]
result [expr {$ahb_region >= 14.0 && $merge_gap >= 14.0 && $east_gap == 0}] band_regions \
  "AHB-Lite region $ahb_region um, gap before the merge pair $merge_gap um, merge pair to east edge $east_gap um"

set merge_names {}
foreach item [lrange $band 8 9] {
  lappend merge_names [[[lindex $item 1] getMaster] getName]
}
set bank_names {}
foreach item [lrange $band 0 7] {
  lappend bank_names [[lindex $item 1] getName]
}
result [expr {$merge_names eq {fakeregfile_128x64 fakeregfile_128x64} && $bank_names eq [lsort -dictionary $bank_names]}] \
  macro_order "banks west to east in index order, merge pair at the east end"

# Keep-outs
# No standard cell other than a tap may come within 2 um of a macro, and no row may cross one.
set keep_out 2.0
set intruders 0
set example ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[um [$box xMax]] > [um [$mbox xMin]] - $keep_out + 0.001 && [um [$box xMin]] < [um [$mbox xMax]] + $keep_out - 0.001 &&
        [um [$box yMax]] > [um [$mbox yMin]] - $keep_out + 0.001 && [um [$box yMin]] < [um [$mbox yMax]] + $keep_out - 0.001} {
      incr intruders
      set example "[$inst getName] by [$macro getName]"
    }
  }
}
result [expr {$intruders == 0}] keep_outs [expr {$intruders ? "$intruders cells inside a keep-out, e.g. $example" : "no cell within $keep_out um of a macro"}]

set crossing 0
foreach row [$block getRows] {
  set rbox [$row getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$rbox xMax] > [$mbox xMin] && [$rbox xMin] < [$mbox xMax] && [$rbox yMax] > [$mbox yMin] && [$rbox yMin] < [$mbox yMax]} {
      incr crossing
    }
  }
}
result [expr {$crossing == 0}] macro_rows [expr {$crossing ? "$crossing rows cross a macro" : "rows are cut around every macro"}]

# Pin sides
# Each interface sits on its edge and layer, the AHB-Lite pins inside the AHB-Lite region and the clocks
# and resets inside the gap before the merge pair.
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return [list none none 0]
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box yMax] == [$die yMax]} {
    return [list north $layer [um [expr {([$box xMin] + [$box xMax]) / 2}]]]
  } elseif {[$box yMin] == [$die yMin]} {
    return [list south $layer [um [expr {([$box xMin] + [$box xMax]) / 2}]]]
  } elseif {[$box xMax] == [$die xMax]} {
    return [list east $layer [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  } elseif {[$box xMin] == [$die xMin]} {
    return [list west $layer [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return [list inside $layer 0]
}
set rules {
  {s_axis_*} north M5
  {cand_*} east M4
  {hsel hready htrans* hwrite hsize* haddr* hwdata* hrdata* hreadyout hresp} south M5
  {clk hclk rst_n hresetn} south M5
  {scan_*} west M4
}
set bank_x0 [lindex $edges 1]
set merge_x0 [lindex $edges 17]
set bank_x1 [lindex $edges 16]
set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_side $bterm] side layer along
  set expected ""
  set index 0
  foreach {patterns edge metal} $rules {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected [list $edge $metal $index]
      }
    }
    incr index
  }
  incr checked
  if {$expected eq "" || [lrange $expected 0 1] ne [list $side $layer]} {
    lappend misplaced "$name on $side $layer"
  } elseif {[lindex $expected 2] == 2 && $along > $bank_x0} {
    lappend misplaced "$name at x $along outside the AHB-Lite region"
  } elseif {[lindex $expected 2] == 3 && ($along < $bank_x1 || $along > $merge_x0)} {
    lappend misplaced "$name at x $along outside the gap before the merge pair"
  }
}
result [expr {[llength $misplaced] == 0}] pin_sides [expr {[llength $misplaced] ? "[llength $misplaced] misplaced, e.g. [lrange $misplaced 0 4]" : "$checked signal pins on their edges, layers and blocks"}]

# Routing layers
# The flow routes signals and clocks on M2 to M7, the supply pins are on M8 and M9, and no signal wire
# is above M7.
set text [read [set channel [open $flow_settings]]]
close $channel
set layers_ok [regexp {set_routing_layers -signal M2-M7 -clock M2-M7} $text]
result $layers_ok routing_layers [expr {$layers_ok ? "signal and clock routing on M2 to M7" : "$flow_settings does not route on M2 to M7"}]

set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
set supply_layers [lsort [dict keys $supply_layers]]
result [expr {$supply_layers eq {M8 M9}}] supply_pins "supply pins on [join $supply_layers " "]"

set high 0
set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  odb::dbWirePathItr_begin $path_iterator $wire
  while {[odb::dbWirePathItr_getNextPath $path_iterator $path]} {
    set layers [list [odb::dbWirePath_layer_get $path]]
    while {[odb::dbWirePathItr_getNextShape $path_iterator $path_shape]} {
      lappend layers [odb::dbWirePathShape_layer_get $path_shape]
    }
    foreach layer $layers {
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
        incr high
      }
    }
  }
}
result [expr {$high == 0}] signal_layers [expr {$high ? "$high signal shapes above M7" : "no signal wire above M7"}]

# Scan chains
# Chains are traced from each scan_in port through buffers to SI pins and from each QN to the next SI
# or, through the scan_en gate, the scan_out port, so the figures follow the netlist and not the flow's
# report.
proc through_buffers {net} {
  set ends {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend ends [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend ends [list flop $inst]
      } elseif {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      } elseif {[string match AND2* $master] && [[$iterm getMTerm] getName] eq "A" \
          && [from_port [[$inst findITerm B] getNet] scan_en]} {
        # The gate on scan_out passes the chain while scan_en is high.
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      }
    }
  }
  return $ends
}

# Whether a net is driven from an input port through buffers only
proc from_port {net port} {
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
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
  return none
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
if {$scan_flops == 0} {
  puts "NOTE scan: no scan flops yet, chains not checked"
} else {
  result [expr {$plain_flops == 0}] scan_swap "$scan_flops scan flops, $plain_flops flops without scan"
  set lengths {}
  set problems {}
  set on_chains 0
  for {set chain 0} {$chain < 48} {incr chain} {
    set port [$block findBTerm scan_in\[$chain\]]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set clocks {}
    set last ""
    while {$net ne "NULL" && $length <= 2000} {
      set ends [through_buffers $net]
      set flops [lsearch -all -inline -index 0 $ends flop]
      set ports [lsearch -all -inline -index 0 $ends port]
      if {[llength $flops] == 1 && [llength $ports] == 0} {
        set inst [lindex $flops 0 1]
        incr length
        dict set clocks [clock_port $inst] 1
        set last [$inst getName]
        set net [[$inst findITerm QN] getNet]
      } elseif {[llength $flops] == 0 && [lsearch -exact -index 1 $ports scan_out\[$chain\]] >= 0} {
        break
      } else {
        lappend problems "chain $chain breaks after $length flops at $last"
        break
      }
    }
    incr on_chains $length
    lappend lengths $length
    set clocks [dict keys $clocks]
    set expected [expr {$chain == 47 ? "hclk" : "clk"}]
    if {$clocks ne [list $expected]} {
      lappend problems "chain $chain on clocks [join $clocks " "]"
    }
    if {[regexp {\.stage1(\\\[[0-9]+\\\])?\$} $last]} {
      lappend problems "chain $chain ends on synchronizer stage $last"
    }
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  result [expr {$longest <= 400 && [tcl::mathfunc::min {*}$lengths] > 0}] chain_lengths \
    "48 chains of [tcl::mathfunc::min {*}$lengths] to $longest flops (at most 400), chain 47 [lindex $lengths end]"
  result [expr {$on_chains == $scan_flops}] chain_coverage "$on_chains of $scan_flops scan flops on the chains"
  result [expr {[llength $problems] == 0}] chain_structure [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "one clock per chain, chain 47 on hclk, no chain ends on a synchronizer's first stage"}]

  set enable_loads {}
  set pending [list [[$block findBTerm scan_en] getNet]]
  set loose 0
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match HB* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        dict set enable_loads "[$inst getName]/[[$iterm getMTerm] getName]" 1
      }
    }
  }
  set missing 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match ICG* $master]} {
      if {![dict exists $enable_loads "[$inst getName]/SE"]} {
        incr missing
      }
    }
  }
  result [expr {$missing == 0}] scan_enable [expr {$missing ? "$missing scan flops or clock gates without scan_en on SE" : "scan_en reaches SE of every scan flop and clock gate"}]
}

puts "floorplan check: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
