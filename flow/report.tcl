# Timing and clock figures printed by the stages after placement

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
    if {[get_property $instance is_macro] || [get_property $instance is_clock_gate]} {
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
