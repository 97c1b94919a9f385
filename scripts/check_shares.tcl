# Outline, utilization, SLVT share and clock-gated share of a database (openroad -exit)
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set database [setting SHARES_DB build/flow/place.odb]
set synth_report [setting SHARES_SYNTH_REPORT build/flow/synth_stat.rpt]
set utilization_max [setting UTIL_MAX 70.0]
set slvt_max [setting SLVT_MAX 32.0]
set gated_min [setting GATED_MIN 98.0]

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
  puts "shares check: $passed passed, $failed failed"
  exit [expr {$failed || !$passed ? 1 : 0}]
}
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

if {![file exists $database]} {
  result 0 database "$database does not exist"
  finish
}
read_db $database
set block [ord::get_db_block]

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
result [expr {abs($aspect - 1.6) < 0.002}] outline [format "die %.3f x %.3f um (%.4f to 1, 1.6 wanted), core %.3f x %.3f um" \
  [um [$die dx]] [um [$die dy]] $aspect [um [$core dx]] [um [$core dy]]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Cells
# Taps, fill and decap cells are physical only and count as neither cells nor logic.
set macro_area 0.0
set cell_area 0.0
set cells 0
set slvt 0
set flops {}
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[regexp {^(SDF|DFF)} $name]} {
    lappend flops $inst
  } elseif {[string match ICG* $name]} {
    incr gates
  }
}

# Utilization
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
  set start [expr {100.0 * ($chip_area - $macro_lib_area + $macro_area) / $core_area}]
  result [expr {$chip_area > 0 && abs($start - 48.0) <= 0.5}] starting_utilization [format \
    "synthesized cells and macros %.2f%% of the core (48%% wanted)" $start]
} else {
  result 0 starting_utilization "no synthesis report at $synth_report"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result [expr {$utilization <= $utilization_max}] utilization [format \
  "(%.1f um2 of cells + %.1f um2 of macros) over %.1f um2 = %.2f%% (at most %.1f%%)" \
  $cell_area $macro_area $core_area $utilization $utilization_max]

# SLVT share
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
result [expr {$cells > 0 && $share <= $slvt_max}] slvt_share [format "%d of %d cells SLVT, %.2f%% (at most %.1f%%)" \
  $slvt $cells $share $slvt_max]

# Clock-gated share
# A flop counts as gated when its clock, followed back through buffers and inverters, comes from a
# clock gate whose enable is not tied high.
proc clock_source {net} {
  global source_of
  set start [$net getName]
  if {[info exists source_of($start)]} {
    return $source_of($start)
  }
  set source port
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      set source port
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      set source undriven
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set enable [[$driver findITerm ENA] getNet]
      set source gate
      if {$enable ne "NULL"} {
        foreach iterm [$enable getITerms] {
          if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
            set source tied_gate
          }
        }
      }
      break
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
      if {$net eq "NULL"} {
        set source undriven
        break
      }
    } else {
      set source "logic $master"
      break
    }
  }
  set source_of($start) $source
  return $source
}

set sources {}
foreach inst $flops {
  set net [[$inst findITerm CLK] getNet]
  dict incr sources [expr {$net eq "NULL" ? "undriven" : [clock_source $net]}]
}
set gated [expr {[dict exists $sources gate] ? [dict get $sources gate] : 0}]
set others {}
dict for {source count} $sources {
  if {$source ne "gate"} {
    lappend others "$count from $source"
  }
}
set share [expr {[llength $flops] ? 100.0 * $gated / [llength $flops] : 0.0}]
result [expr {[llength $flops] > 0 && $share >= $gated_min}] clock_gated_share [format \
  "%d of %d flops behind %d clock gates, %.2f%% (at least %.1f%%); ungated: %s" \
  $gated [llength $flops] $gates $share $gated_min [join $others ", "]]

finish
