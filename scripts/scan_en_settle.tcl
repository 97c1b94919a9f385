# Settling of the routed scan_en tree at the slow corner (openroad -exit scripts/scan_en_settle.tcl)
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set database [setting SETTLE_DB build/flow/final.odb]
set spef [setting SETTLE_SPEF build/flow/final_ss.spef]
set constraints [setting SETTLE_SDC constraints/shift.sdc]
set report [setting SETTLE_REPORT build/checks/scan_en/sinks.rpt]
set platform [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]

proc fail {message} {
  puts "FAIL scan_en_settle: $message"
  exit 1
}

foreach {what file} [list database $database parasitics $spef constraints $constraints] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "the $what file $file is missing or empty"
  }
}

# Slow corner
foreach flavour {LVT RVT SLVT} {
  foreach {group release extension} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 {}} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_${release}.lib$extension
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $database
set block [ord::get_db_block]
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail "$database has no scan_en port or no net on it"
}

# Parasitics first, so that the port budgets take their reference register from the routed tree
read_spef $spef
set ::clock_tree_built 1
read_sdc $constraints

# Both modes hold scan_en constant, so neither sign-off nor the Liberty views time it. The case analysis
# is dropped here so that every path from the port is timed.
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# Buffer tree
# Every cell that the tree reaches other than a buffer or inverter is a sink.
set drivers [list scan_en]
set sinks {}
set depth 0
set pending [list [get_nets [[$port getNet] getName]] 0]
while {[llength $pending]} {
  set pending [lassign $pending net level]
  set depth [expr {max($depth, $level)}]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      lappend drivers [get_full_name $output]
      lappend pending [get_nets -of_objects $output] [expr {$level + 1}]
    } else {
      lappend sinks $pin
    }
  }
}
if {[llength $sinks] == 0} {
  fail "scan_en reaches no cell in $database"
}

# Annotation of the tree
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name in $drivers} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  fail "[llength $missing] of [llength $drivers] scan_en tree nets have no parasitics in $spef, e.g. [lindex $missing 0]"
}

# Paths from the port
# Each endpoint keeps its worst setup and hold path. The first point of a path is the port, at the input
# delay of the constraints after the launching clock edge.
set setup {}
set hold {}
foreach {side table} {max setup min hold} {
  foreach path_end [find_timing_paths -from [get_ports scan_en] -path_delay $side \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set points [get_property $path_end points]
    dict set $table [get_full_name [get_property $path_end endpoint]] [list \
      [get_property $path_end slack] [get_name [get_property $path_end endpoint_clock]] \
      [get_property [lindex $points 0] arrival] [get_property [lindex $points end] arrival]]
  }
}
if {[dict size $setup] == 0 || [dict size $hold] == 0} {
  fail "no timed path from scan_en with $constraints"
}
set port_time [lindex [dict get $setup [lindex [dict keys $setup] 0]] 2]

# Sinks and the endpoints behind gates
# A gate sink (the AND before each scan_out, the enable gates of the register files) is listed with the
# ports and macro pins that it feeds.
set rows {}
proc row {kind pin} {
  global rows setup hold port_time
  set name [get_full_name $pin]
  if {[dict exists $setup $name]} {
    lassign [dict get $setup $name] setup_slack clock start arrival
    set arrival [expr {$arrival - $start}]
    set hold_slack [expr {[dict exists $hold $name] ? [lindex [dict get $hold $name] 0] : ""}]
  } else {
    set clock -
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) - $port_time}]
    set setup_slack ""
    set hold_slack ""
  }
  set transition [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  lappend rows [list $kind $name $clock $arrival $transition $setup_slack $hold_slack]
}
foreach pin $sinks {
  set cell [get_cells -of_objects $pin]
  if {[get_property $pin lib_pin_name] eq "SE"} {
    row [expr {[get_property $cell is_clock_gate] ? "clock_gate_SE" : "scan_flop_SE"}] $pin
    continue
  }
  row gate_input $pin
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    foreach endpoint [get_fanout -from $output -endpoints_only -flat] {
      if {[string first / [get_full_name $endpoint]] < 0} {
        row scan_out_port $endpoint
      } else {
        row register_file_enable $endpoint
      }
    }
  }
}

file mkdir [file dirname $report]
set out [open $report w]
puts $out "# scan_en sinks of $database with $spef and $constraints, SS"
puts $out "# kind pin clock arrival_from_port_ps transition_ps setup_slack_ps hold_slack_ps"
foreach entry $rows {
  lassign $entry kind name clock arrival transition setup_slack hold_slack
  puts $out [format "%s %s %s %.1f %.1f %s %s" $kind $name $clock $arrival $transition \
    [expr {$setup_slack eq "" ? "-" : [format %.1f $setup_slack]}] \
    [expr {$hold_slack eq "" ? "-" : [format %.1f $hold_slack]}]]
}
close $out

# Worst of each kind
puts [format "scan_en tree: %d buffers, at most %d in series, %d sinks, SS, %s" [expr {[llength $drivers] - 1}] \
  $depth [llength $sinks] $spef]
foreach kind {scan_flop_SE clock_gate_SE gate_input register_file_enable scan_out_port} {
  set count 0
  set worst_arrival {-1 ""}
  set worst_transition {-1 ""}
  foreach entry $rows {
    if {[lindex $entry 0] ne $kind} {
      continue
    }
    incr count
    if {[lindex $entry 3] > [lindex $worst_arrival 0]} {
      set worst_arrival [list [lindex $entry 3] [lindex $entry 1]]
    }
    if {[lindex $entry 4] > [lindex $worst_transition 0]} {
      set worst_transition [list [lindex $entry 4] [lindex $entry 1]]
    }
  }
  if {$count} {
    puts [format "SINKS %-20s %5d  arrival max %6.1f ps at %s  transition max %5.1f ps at %s" $kind $count \
      {*}$worst_arrival {*}$worst_transition]
  }
}

# Window at the capture registers
# Times count from the clock edge at the block's clock pin. The latest change leaves the worst setup slack
# at zero and the earliest the worst hold slack.
set period [get_property [get_clocks clk] period]
foreach clock {clk hclk} {
  if {[get_property [get_clocks $clock] period] != $period} {
    fail "clk and hclk have different periods in $constraints, so the window would depend on their phase"
  }
  set worst_setup ""
  set worst_hold ""
  foreach {table variable} {setup worst_setup hold worst_hold} {
    dict for {name entry} [set $table] {
      lassign $entry slack capture
      if {$capture eq $clock && [string first / $name] >= 0 &&
          ([set $variable] eq "" || $slack < [lindex [set $variable] 0])} {
        set $variable [list $slack $name [lindex $entry 2]]
      }
    }
  }
  if {$worst_setup eq "" || $worst_hold eq ""} {
    fail "no register on $clock is timed from scan_en"
  }
  lassign $worst_setup setup_slack setup_pin setup_start
  lassign $worst_hold hold_slack hold_pin hold_start
  set lead [expr {$period - $setup_start - $setup_slack}]
  set earliest [expr {$hold_start - $hold_slack}]
  puts [format "WINDOW %-4s setup slack %7.1f ps at %s, hold slack %6.1f ps at %s" $clock $setup_slack \
    $setup_pin $hold_slack $hold_pin]
  puts [format "SETTLE %-4s scan_en must reach the port %.1f ps before a %s edge at the pin and hold until %.1f ps after it" \
    $clock $lead $clock $earliest]
}

# Input delay of the constraints
# With a budget against the mean clock arrival, the delay counts from a register near that mean.
set reference "the clk pin"
set reference_latency 0.0
foreach {key pin} [array get ::clock_arrival::chosen clk,*] {
  set reference [get_full_name $pin]
  set reference_latency [get_property $pin arrival_max_rise]
}
puts [format "BUDGET %s: scan_en at the port %.1f ps after the clock at %s, %.1f ps after the clk pin edge, period %.1f ps" \
  $constraints [expr {$port_time - $reference_latency}] $reference $port_time $period]
puts "scan_en settle: [llength $rows] pins in $report"
