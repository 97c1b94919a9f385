# Constraints of one mode (MODE = func or shift) as plain SDC, resolved on the routed block
source [file join [file dirname [info script]] common.tcl]
set mode $::env(MODE)

read_db $build/final.odb
foreach corner {ss ff} {
  read_spef -corner $corner $build/final_$corner.spef
}

# Port budgets
# The parasitics go in ahead of the constraints, so at_mean_arrival picks its reference register from
# the extracted clock tree at both corners. write_sdc then names that register in every port delay.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(VIEWS)/${top}_$mode.sdc
