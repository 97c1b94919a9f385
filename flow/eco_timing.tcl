# Routed timing for the hold ECO: extraction of the routed database, then the hold endpoints under the
# ECO's margin in one mode, with their setup slack
#
# ECO_MODE names the mode (func or shift) and its constraint file. The func run extracts and writes
# eco_ss.spef and eco_ff.spef; the shift run reads them. Each run writes eco_MODE.txt, one line per pin:
#   pin hold_ss hold_ff setup_ss setup_ff
# with slacks in ps. The database is not written, since extraction drops the router's patches from it.
# In shift, OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so only the ungated
# registers are timed there. The func run times every register, SI pins included, with the same clock
# arrivals and scan port budgets.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] timing.tcl]

set mode $::env(ECO_MODE)
set margin $::env(ECO_MARGIN)
read_db $build/$::env(ECO_START).odb
design_settings {L R SL}

# Parasitics
# The same extraction as the final stage. The constraints are read after the parasitics, so that the port
# budgets take their reference register from the routed clock tree.
if {$mode eq "func"} {
  set rules $platform/rcx_patterns.rules
  define_process_corner -ext_model_index 0 $rules
  extract_parasitics -ext_model_file $rules
  foreach corner {ss ff} {
    write_spef $build/eco_$corner.spef
  }
}
foreach corner {ss ff} {
  read_spef -corner $corner $build/eco_$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
report_corners "ECO $mode"

# Hold endpoints under the margin at either corner
set pins [dict create]
foreach corner {ss ff} {
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $pins $name $corner] || $slack < [dict get $pins $name $corner]} {
      dict set pins $name $corner $slack
    }
  }
}

# Both slacks of each pin, and its setup slack
# A pin can end paths in more than one path group, and find_timing_paths gives one path end for each, so the
# worst of them is taken. The D pins of the AHB shadow registers have two in func setup: the set_max_delay
# paths from clk and the hclk paths from hresetn.
proc pin_slack {delay corner name} {
  set slacks {}
  foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -to $name] {
    lappend slacks [get_property $path_end slack]
  }
  return [expr {[llength $slacks] ? [format %.2f [tcl::mathfunc::min {*}$slacks]] : "none"}]
}

set out [open $build/eco_$mode.txt.new w]
dict for {name slacks} $pins {
  set line [list $name]
  foreach corner {ss ff} {
    if {[dict exists $slacks $corner]} {
      lappend line [format %.2f [dict get $slacks $corner]]
    } else {
      lappend line [pin_slack min $corner $name]
    }
  }
  foreach corner {ss ff} {
    lappend line [pin_slack max $corner $name]
  }
  puts $out [join $line " "]
}
close $out
file rename -force $build/eco_$mode.txt.new $build/eco_$mode.txt
puts "ECO $mode: [dict size $pins] hold endpoints under $margin ps"
