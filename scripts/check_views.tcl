# Hand-off views read back against the final netlist (CHECK_PART = ports, func or shift)
set views $::env(VIEWS)
set top $::env(DESIGN_TOP)
set platform $::env(PLATFORM_DIR)
set part $::env(CHECK_PART)
set lef [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "$views/$top.lef"}]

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

proc examples {items} {
  set text [join [lrange $items 0 4] ", "]
  if {[llength $items] > 5} {
    append text " and [expr {[llength $items] - 5}] more"
  }
  return $text
}

# Final netlist on the kit's slow views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
foreach flavour {LVT RVT SLVT} {
  foreach {group release extension} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 {}} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_${release}.lib$extension
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_verilog $views/$top.v
link_design $top

set ports [dict create]
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
puts "Netlist: [dict size $ports] ports"

if {$part eq "ports"} {

  # Abstract pins
  read_lef $lef
  set master ""
  foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster $top]
    if {$found ne "NULL"} {
      set master $found
    }
  }
  if {$master eq ""} {
    result 0 lef_macro "$lef has no macro $top"
    puts "views check: $passed passed, $failed failed"
    exit 1
  }
  set width [$master getWidth]
  set height [$master getHeight]
  result 1 lef_macro [format "%s is %.3f x %.3f um" $top [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]]

  set pins [dict create]
  set supplies [dict create]
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} {
          lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supplies [$mterm getName] [list [$mterm getSigType] $shapes]
    } else {
      dict set pins [$mterm getName] [list [string tolower [$mterm getIoType]] $shapes]
    }
  }

  set missing {}
  set wrong {}
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      lappend missing $name
    } elseif {[lindex [dict get $pins $name] 0] ne $direction} {
      lappend wrong "$name [lindex [dict get $pins $name] 0]"
    }
  }
  set extra {}
  foreach name [dict keys $pins] {
    if {![dict exists $ports $name]} {
      lappend extra $name
    }
  }
  set ok [expr {[llength $missing] + [llength $wrong] + [llength $extra] == 0}]
  set detail "[dict size $pins] signal pins for [dict size $ports] ports"
  if {[llength $missing]} {
    append detail ", missing [examples $missing]"
  }
  if {[llength $wrong]} {
    append detail ", other direction [examples $wrong]"
  }
  if {[llength $extra]} {
    append detail ", not in the netlist [examples $extra]"
  }
  result $ok lef_ports $detail

  # Pin edges and layers
  # North and south pins are on M5, east and west pins on M4, each interface on its own edge.
  set rules {
    s_axis_* north M5
    cand_* east M4
    scan_* west M4
    h* south M5
    clk south M5
    rst_n south M5
  }
  set misplaced {}
  dict for {name entry} $pins {
    set expected ""
    foreach {pattern edge layer} $rules {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected [list $edge $layer]
      }
    }
    set shapes [lindex $entry 1]
    if {$expected eq ""} {
      lappend misplaced "$name has no rule"
      continue
    }
    if {[llength $shapes] == 0} {
      lappend misplaced "$name has no shape"
      continue
    }
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      set edges {}
      if {$y1 == $height} {
        lappend edges north
      }
      if {$y0 == 0} {
        lappend edges south
      }
      if {$x1 == $width} {
        lappend edges east
      }
      if {$x0 == 0} {
        lappend edges west
      }
      if {$edges ne [lindex $expected 0] || $layer ne [lindex $expected 1]} {
        lappend misplaced "$name on [expr {[llength $edges] ? [join $edges /] : "no edge"}] $layer"
      }
    }
  }
  result [expr {[llength $misplaced] == 0}] lef_pin_sides [expr {[llength $misplaced] ? "[llength $misplaced] misplaced: [examples $misplaced]" : "[dict size $pins] signal pins on their edges and layers"}]

  # Supply pins
  set missing {}
  foreach {name type} {VDD POWER VSS GROUND} {
    if {![dict exists $supplies $name] || [lindex [dict get $supplies $name] 0] ne $type} {
      lappend missing "$name as $type"
      continue
    }
    set layers [lsort -unique [lmap shape [lindex [dict get $supplies $name] 1] {lindex $shape 0}]]
    foreach layer {M8 M9} {
      if {$layer ni $layers} {
        lappend missing "$name on $layer"
      }
    }
  }
  result [expr {[llength $missing] == 0}] lef_supply_pins [expr {[llength $missing] ? "missing [join $missing ", "]" : "VDD and VSS on M8 and M9"}]

  # Routing blockages
  # The parent routes no signal over the block, so every signal layer is obstructed over the whole outline.
  set covered {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
      lappend covered [$layer getName]
    }
  }
  set open {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $covered} {
      lappend open $layer
    }
  }
  result [expr {[llength $open] == 0}] lef_obstructions [expr {[llength $open] ? "not obstructed over the outline: [join $open " "]" : "M1 to M7 obstructed over the outline"}]

  # Liberty pins
  foreach corner {ss ff} {
    set file $views/${top}_$corner.lib
    if {[catch {read_liberty $file} message]} {
      result 0 liberty_$corner "$file does not read: $message"
      continue
    }
    set pins [dict create]
    foreach pin [get_lib_pins -quiet ${top}_$corner/$top/*] {
      if {![$pin is_bus]} {
        dict set pins [get_name $pin] [get_property $pin direction]
      }
    }
    set missing {}
    set wrong {}
    dict for {name direction} $ports {
      if {![dict exists $pins $name]} {
        lappend missing $name
      } elseif {[dict get $pins $name] ne $direction} {
        lappend wrong "$name [dict get $pins $name]"
      }
    }
    set extra {}
    foreach name [dict keys $pins] {
      if {![dict exists $ports $name]} {
        lappend extra $name
      }
    }
    set detail "[dict size $pins] pins for [dict size $ports] ports"
    if {[llength $missing]} {
      append detail ", missing [examples $missing]"
    }
    if {[llength $wrong]} {
      append detail ", other direction [examples $wrong]"
    }
    if {[llength $extra]} {
      append detail ", not in the netlist [examples $extra]"
    }
    result [expr {[llength $missing] + [llength $wrong] + [llength $extra] == 0}] liberty_$corner $detail

    set channel [open $file]
    set text [read $channel]
    close $channel
    set supplies [expr {[regexp {pg_pin\("VDD"\)[^\}]*primary_power} $text] && [regexp {pg_pin\("VSS"\)[^\}]*primary_ground} $text]}]
    result $supplies liberty_${corner}_supplies [expr {$supplies ? "VDD and VSS are supply pins" : "VDD or VSS is not a pg_pin"}]
  }

} else {

  # Constraints of the mode
  # A view must read on its own, so it may hold only SDC commands with every name and number written out.
  set file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$views/${top}_$part.sdc"}]
  set channel [open $file]
  set text [read $channel]
  close $channel
  set commands [split [string map [list "\\\n" " "] $text] "\n"]
  set unresolved {}
  foreach command $commands {
    set command [string trim $command]
    if {$command eq "" || [string index $command 0] eq "#"} {
      continue
    }
    set bare [regsub -all {\{[^{}]*\}} $command {}]
    set word [lindex [split $command] 0]
    if {![regexp {^(current_design|create_[a-z_]+|set_[a-z_]+|group_path)$} $word] ||
        [regexp {\$|\[\s*expr|\msource\M} $bare]} {
      lappend unresolved [string range $command 0 60]
    }
  }
  result [expr {[llength $unresolved] == 0}] sdc_${part}_text [expr {[llength $unresolved] ? "[llength $unresolved] commands not plain SDC: [examples $unresolved]" : "[llength $commands] lines of plain SDC"}]

  utl::redirectStringBegin
  set status [catch {read_sdc $file} message]
  set log [utl::redirectStringEnd]
  set complaints [lsearch -all -inline -regexp [split $log "\n"] {WARNING|ERROR}]
  if {$status} {
    lappend complaints $message
  }
  result [expr {[llength $complaints] == 0}] sdc_${part}_read [expr {[llength $complaints] ? "[llength $complaints] warnings or errors: [examples $complaints]" : "read on the final netlist without a warning, [llength [all_clocks]] clocks"}]
}

puts "views check: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
