# Insertion delay, skew and register file clock lead at one corner (openroad -exit)
# Only the corner's own Liberty is loaded, because with both loaded an arrival is the worst of the two.
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set database [setting CLOCK_DB build/flow/cts.odb]
set corner [setting CLOCK_CORNER ss]
set spef [setting CLOCK_SPEF ""]
set skew_max [setting SKEW_MAX_PS 60.0]
set platform $::env(PLATFORM_DIR)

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
proc finish {} {
  global passed failed
  puts "clock check $::corner: $passed passed, $failed failed"
  exit [expr {$failed || !$passed ? 1 : 0}]
}

if {![file exists $database]} {
  result 0 clock_tree_$corner "$database does not exist (no clock tree)"
  finish
}

# Timing views of the corner
set suffix [dict get {ss SS ff FF} $corner]
foreach flavour {LVT RVT SLVT} {
  foreach {group release extension} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 {}} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${suffix}_nldm_${release}.lib$extension
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $database
set block [ord::get_db_block]

# Clock tree present
# A tree has buffers or inverters between the clock port and the registers; a placed database has none.
proc tree_cells {net depth} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] && $depth < 32} {
      set output [[$inst findITerm Y] getNet]
      incr count
      if {$output ne "NULL"} {
        incr count [tree_cells $output [expr {$depth + 1}]]
      }
    }
  }
  return $count
}
set trees {}
foreach clock {clk hclk} {
  set net [[$block findBTerm $clock] getNet]
  dict set trees $clock [expr {$net eq "NULL" ? 0 : [tree_cells $net 0]}]
}
if {[dict get $trees clk] == 0 || [dict get $trees hclk] == 0} {
  result 0 clock_tree_$corner "no clock tree in $database ([dict get $trees clk] buffers on clk, [dict get $trees hclk] on hclk)"
  finish
}

read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
} else {
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Insertion delay and skew at the flops
proc stats {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}
set flop_mean {}
foreach clock {clk hclk} {
  set arrivals {}
  set missing 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set instance [get_cells -of_objects $pin]
    if {[get_property $instance is_macro] || [get_property $instance is_memory] ||
        [get_property $instance is_clock_gate]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      incr missing
    } else {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    result 0 insertion_${clock}_$corner "no clock arrival at any flop of $clock"
    continue
  }
  lassign [stats $arrivals] low mean high
  dict set flop_mean $clock $mean
  result [expr {$missing == 0}] insertion_${clock}_$corner [format "%d flops, insertion min %.1f mean %.1f max %.1f ps%s" \
    [llength $arrivals] $low $mean $high [expr {$missing ? ", $missing flops without an arrival" : ""}]]
  set skew [expr {$high - $low}]
  if {$clock eq "clk" && $corner eq "ss"} {
    result [expr {$skew <= $skew_max}] skew_${clock}_$corner [format "%.1f ps between the earliest and latest flop (at most %.1f ps)" $skew $skew_max]
  } else {
    puts [format "INFO skew_%s_%s: %.1f ps between the earliest and latest flop" $clock $corner $skew]
  }
}

# Register file clock lead
# Each register file's clock pins against the mean arrival at the flops that drive its inputs; the
# tree aims at about 40 ps early.
set leads {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set drivers {}
  foreach cell [get_fanin -to [get_pins $name/*_in*] -startpoints_only -only_cells -flat] {
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
      continue
    }
    set clock_pins [get_pins -of_objects $cell -filter "is_clock == 1"]
    if {[llength $clock_pins] == 1} {
      set arrival [get_property $clock_pins arrival_max_rise]
      if {$arrival ne ""} {
        lappend drivers $arrival
      }
    }
  }
  foreach pin {rclk wclk} {
    set arrival [get_property [get_pins $name/$pin] arrival_max_rise]
    if {$arrival eq "" || [llength $drivers] == 0} {
      result 0 macro_clock_$corner "no arrival at $name/$pin or at the flops that drive it"
      continue
    }
    lappend leads [expr {[lindex [stats $drivers] 1] - $arrival}]
  }
}
if {[llength $leads]} {
  lassign [stats $leads] low mean high
  puts [format "INFO macro_lead_%s: %d register file clock pins %.1f to %.1f ps (mean %.1f) ahead of their driving flops (about 40 wanted)" \
    $corner [llength $leads] $low $high $mean]
}

finish
