# Detailed route of the globally routed database
source [file join [file dirname [info script]] common.tcl]

read_db $build/groute.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
design_settings {L R SL}
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# Detailed route
# The violation report is written after every pass, so a run that does not converge can be read by
# layer and location while it goes on. Antennas, fill and supply connections follow in the final stage,
# so that a routed database is saved before them.
detailed_route -output_drc $build/route_drc.rpt -drc_report_iter_step 1 -verbose 1
set drc_file [open $build/route_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file
puts "Route: $drc_count violations after detailed route"
write_db $build/route.odb
