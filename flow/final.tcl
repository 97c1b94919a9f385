# Final database, DEF, netlist, constraints and parasitics, with the routed timing
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] timing.tcl]

read_db $build/eco.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
design_settings {L R SL}
set_propagated_clock [all_clocks]

# Antennas
# The kit's technology LEF carries no antenna rules, so the check must come out clean and there is no
# diode cell to repair with.
set antenna_violations [check_antennas -report_file $build/final_antennas.rpt]
puts "Final: $antenna_violations antenna violations"
if {$antenna_violations > 0} {
  error "final: $antenna_violations antenna violations"
}

# Fill
# Plain fillers only, because decap cells placed after routing can break spacing to the wires. Each gap
# takes the filler of its neighbours' threshold flavour, so all three flavours are offered.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
report_design_area

# Database, DEF, netlist and constraints
# Both are written ahead of extraction, which drops the router's patches from the database.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_sdc -no_timestamp $build/final.sdc

# Parasitics
# The kit has one set of extraction rules, so the slow and the fast corner read the same extraction.
set rules $platform/rcx_patterns.rules
define_process_corner -ext_model_index 0 $rules
extract_parasitics -ext_model_file $rules
foreach corner {ss ff} {
  write_spef $build/final_$corner.spef
}
foreach corner {ss ff} {
  read_spef -corner $corner $build/final_$corner.spef
}

# Routed timing
report_corners "Routed"
report_clock_figures "Routed"
sta::redirect_file_begin $build/final_timing.rpt
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
report_check_types -max_slew -max_capacitance -max_fanout

# Area and flavours
report_design_area
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
    incr total
  }
}
dict for {flavour count} $counts {
  puts [format "Final: %s %d cells, %.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
