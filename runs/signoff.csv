name,figure,value
carambola_ipa,bench_lanes,4
carambola_ipa,bench_noise_tile_cycles,1054
carambola_ipa,bench_review_tile_end_cycles,167
carambola_ipa,bench_tile_cycles,1056
carambola_ipa,bench_tile_end_cycles,143
carambola_ipa,cell_area_um2,12575.1
carambola_ipa,core_area_um2,25655.2
carambola_ipa,die_area_um2,27098.3
carambola_ipa,excepted_endpoints,915
carambola_ipa,exceptions,19
carambola_ipa,hold_slack_ns,0.006181
carambola_ipa,lane_cycles_per_tile,4224
carambola_ipa,max_delays_ns,13
carambola_ipa,period_ns,1
carambola_ipa,power_mw,90.7387
carambola_ipa,setup_slack_ns,0.005114
carambola_ipa,synth_cells,63771
carambola_ipa,timed_endpoints,70165
carambola_ipa,wire_length_um,551685
carambola_ipa-tile_end_max,bench_lanes,4
carambola_ipa-tile_end_max,bench_noise_tile_cycles,1054
carambola_ipa-tile_end_max,bench_review_tile_end_cycles,167
carambola_ipa-tile_end_max,bench_tile_cycles,1056
carambola_ipa-tile_end_max,bench_tile_end_cycles,143
carambola_ipa-tile_end_max,cell_area_um2,12571.8
carambola_ipa-tile_end_max,core_area_um2,25655.2
carambola_ipa-tile_end_max,die_area_um2,27098.3
carambola_ipa-tile_end_max,excepted_endpoints,915
carambola_ipa-tile_end_max,exceptions,19
carambola_ipa-tile_end_max,hold_slack_ns,0.006225
carambola_ipa-tile_end_max,lane_cycles_per_tile,4224
carambola_ipa-tile_end_max,max_delays_ns,13
carambola_ipa-tile_end_max,period_ns,1
carambola_ipa-tile_end_max,power_mw,90.7341
carambola_ipa-tile_end_max,setup_slack_ns,0.005049
carambola_ipa-tile_end_max,synth_cells,63847
carambola_ipa-tile_end_max,timed_endpoints,70153
carambola_ipa-tile_end_max,wire_length_um,557485
