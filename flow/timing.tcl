# Timing figures and hold mends shared by the stages after placement

proc report_corners {label} {
  foreach corner {ss ff} {
    puts [format "%s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $label $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
}

# Latest rising clock arrival at each register of a clock, at the slow corner
proc register_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set instance [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock] || [get_property $instance is_clock_gate]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  return $arrivals
}

proc report_clock_figures {label} {
  foreach clock {clk hclk} {
    set arrivals [register_arrivals $clock]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "%s %s: %d registers, insertion at ss min %.1f mean %.1f max %.1f ps, spread %.1f ps" \
      $label $clock [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] $mean \
      [tcl::mathfunc::max {*}$arrivals] [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
  }
  foreach corner {ss ff} {
    report_clock_skew -setup -scenes $corner -digits 1
    report_clock_skew -hold -scenes $corner -digits 1
  }
}

# Hold mends
# Repair leaves an endpoint when its driver also starts a critical setup path. A delay cell then goes on
# the endpoint's own pin, which no setup path through the driver passes.
proc mend_hold {cell rounds} {
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    set pins [dict create]
    foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $path_end endpoint]
      set name [get_full_name $pin]
      if {[llength [get_ports -quiet $name]] == 0} {
        dict set pins $name $pin
      }
    }
    if {[dict size $pins] == 0} {
      break
    }
    dict for {name pin} $pins {
      # The names are given, because insert_buffer crashes while making one of its own.
      insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -buffer_name hold_mend_$total -net_name hold_mend_net_$total
      incr total
    }
    estimate_parasitics -placement
  }
  puts "Hold mends: $total delay cells"
  return $total
}
