# Placement: scan flops, global placement, scan chains, port buffers, electrical repair and legalization
source [file join [file dirname [info script]] common.tcl]

read_db $build/floorplan.odb
read_sdc constraints/func.sdc
design_settings

# Scan enable left free
# Repair then buffers scan_en, which the functional case analysis would hold constant and leave alone.
unset_case_analysis [get_ports scan_en]

# Scan flops
# The flops take their scan masters first, so that global placement spreads them at their final size.
source [file join [file dirname [info script]] scan_swap.tcl]

# Global placement
# The target density is a few points above the utilization that global placement starts from (about
# 55% with the scan flops), so the cells spread over the whole core. At 0.62, with the scan flops
# swapped afterwards, a fifth of the core stayed empty while the packed part reached 75 to 95% after
# the clock tree, where the detailed router could not converge.
global_placement -timing_driven -routability_driven -density 0.58

# Scan chains
source [file join [file dirname [info script]] scan.tcl]

# Port buffers and electrical repair
# Every switching port gets its own buffer, and repair then sizes and buffers the long and wide nets,
# the scan enable among them.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
repair_design

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# Functional timing at the slow corner
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
sta::redirect_file_begin $build/place_timing.rpt
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

write_db $build/place.odb
write_def $build/place.def

# Congestion estimate
# A global route of the placed design gives each layer's use and overflow; the database keeps none of it.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose -congestion_report_file $build/place_congestion.rpt
