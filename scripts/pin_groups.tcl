# Signal pins by interface, edge and layer, and the supply pin shapes (openroad -exit scripts/pin_groups.tcl)
set database [expr {[info exists ::env(PINS_DB)] && $::env(PINS_DB) ne "" ? $::env(PINS_DB) : "build/flow/final.odb"}]

proc fail {message} {
  puts "FAIL pin_groups: $message"
  exit 1
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

if {![file isfile $database]} {
  fail "$database does not exist"
}
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]

# Interfaces
# A port goes to the first interface with a matching pattern.
set interfaces {
  tile_input {s_axis_*}
  candidates {cand_*}
  clocks_resets {clk rst_n hclk hresetn}
  ahb_lite {h*}
  scan {scan_*}
}

set groups {}
set unplaced {}
set unmatched {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set interface ""
  foreach {label patterns} $interfaces {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set interface $label
        break
      }
    }
    if {$interface ne ""} {
      break
    }
  }
  if {$interface eq ""} {
    lappend unmatched $name
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [llength [[lindex $bpins 0] getBoxes]] == 0} {
    lappend unplaced "$name (no shape)"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMax] == [$die yMax]} {
    set edge north
    set along [um $x]
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set along [um $x]
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set along [um $y]
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
    set along [um $y]
  } else {
    lappend unplaced "$name (inside the die)"
    continue
  }
  dict lappend groups [list $interface $edge $layer] [list $along [string tolower [$bterm getIoType]]]
}
if {[llength $unmatched]} {
  fail "[llength $unmatched] signal ports belong to no interface, e.g. [lrange $unmatched 0 4]"
}
if {[llength $unplaced]} {
  fail "[llength $unplaced] signal ports are not on a die edge, e.g. [lrange $unplaced 0 4]"
}
if {[dict size $groups] == 0} {
  fail "$database has no signal port"
}

# Signal groups
puts [format "Die %.3f x %.3f um, positions from the south-west corner" [um [$die dx]] [um [$die dy]]]
set total 0
dict for {key pins} $groups {
  lassign $key interface edge layer
  set positions [lsort -real [lmap pin $pins {lindex $pin 0}]]
  set directions {}
  foreach pin $pins {
    dict incr directions [lindex $pin 1]
  }
  incr total [llength $pins]
  set spacing [expr {[llength $pins] > 1 ? ([lindex $positions end] - [lindex $positions 0]) / ([llength $pins] - 1) : 0.0}]
  puts [format "PINS %-14s %-5s %-3s %4d  %8.3f to %8.3f um, %.3f um apart  %s" $interface $edge $layer [llength $pins] \
    [lindex $positions 0] [lindex $positions end] $spacing \
    [join [lmap {direction count} $directions {list $count $direction}] ", "]]
}

# Supply shapes
# The pitch is the step between neighbouring shapes of one net on one layer.
set shapes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend layers [[$box getTechLayer] getName] $box
    }
  }
  dict for {layer boxes} $layers {
    set box [lindex $boxes 0]
    set vertical [expr {[$box getDY] > [$box getDX]}]
    set starts [lsort -integer [lmap item $boxes {expr {$vertical ? [$item xMin] : [$item yMin]}}]]
    set steps [lsort -unique -integer [lmap a [lrange $starts 0 end-1] b [lrange $starts 1 end] {expr {$b - $a}}]]
    incr shapes [llength $boxes]
    puts [format "SUPPLY %-3s %-2s %2d %s shapes, %.3f um wide, first at %.3f um, step %s um, spanning %.3f to %.3f um" \
      [$bterm getName] $layer [llength $boxes] [expr {$vertical ? "vertical" : "horizontal"}] \
      [um [expr {$vertical ? [$box getDX] : [$box getDY]}]] [um [lindex $starts 0]] \
      [join [lmap step $steps {format %.3f [um $step]}] /] \
      [um [expr {$vertical ? [$box yMin] : [$box xMin]}]] [um [expr {$vertical ? [$box yMax] : [$box xMax]}]]]
  }
}
if {$shapes == 0} {
  fail "$database has no supply pin shape"
}
puts "pin groups: $total signal pins in [dict size $groups] groups, $shapes supply shapes"
