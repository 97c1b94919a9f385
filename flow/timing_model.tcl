# Liberty view of the routed block at one corner (CORNER = ss or ff)
set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set top $::env(DESIGN_TOP)
set corner $::env(CORNER)
set suffix [string toupper $corner]

read_db $build/final.odb

# One corner per session
# With both corners loaded, the fast view takes the slow clock-to-output and hides hold at the top.
foreach flavour {LVT RVT SLVT} {
  foreach {group release extension} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 {}} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${suffix}_nldm_${release}.lib$extension
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# Constraints without a driving cell
# The view would otherwise count the clock port's driver into every arc, which the top adds again.
set ::clock_tree_built 1
read_sdc $::env(VIEWS)/func_undriven.sdc
set_propagated_clock [all_clocks]
read_spef $build/final_$corner.spef
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${top}_$corner -cell_name $top $::env(VIEWS)/${top}_$corner.lib
