# Global route, its timing and repair
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] timing.tcl]

read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
design_settings {L R SL}
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# Routing layers
# Clock nets keep to M4 and above, where the wire matches the M5 estimate that built the tree.
set_routing_layers -signal M2-M7 -clock M4-M7

# Layer adjustments
# M2 and M3 lose the most tracks to pin access and end-of-line rules, and a flat 0.25 left the detailed
# router with 30,000 violations there while M6 and M7 stayed almost empty, so the lower layers are derated
# more and the upper ones less.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.15

# Global route
# The router stops with an error while any overflow is left, so that error ends the stage here.
pin_access
if {[catch {global_route -congestion_iterations 50 -verbose \
      -congestion_report_file $build/route_congestion.rpt} message]} {
  write_db $build/route_global.odb
  error "route: global route left overflow, detailed route not started ($message)"
}

# Timing on the global routes
estimate_parasitics -global_routing
report_corners "Global route"
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]

# Go or stop
# A design that misses setup by more than 50 ps here will not be saved by detailed routing, so the stage
# stops with the global routes saved for diagnosis.
set setup_limit -50.0
if {$setup_slack < $setup_limit} {
  write_db $build/route_global.odb
  error "route: setup slack $setup_slack ps at global route, detailed route not started"
}

# Repair on the global routes
# Routed wires run longer than the placement estimate, so slew and capacitance are repaired again on the
# global routes, and a small timing miss with them; the moved cells are rerouted incrementally.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_false_path -setup -to [get_ports scan_out*]
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
if {$setup_slack < 0.0} {
  repair_timing -setup -setup_margin 5
}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 10
mend_hold HB4xp67_ASAP7_75t_L 3
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_congestion_repair.rpt
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_corners "Global route after repair"
sta::redirect_file_begin $build/groute_electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

write_guides $build/route.guide
write_db $build/groute.odb
