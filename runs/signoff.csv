name,figure,value
bsp_beamformer,bench_mac_units,2
bsp_beamformer,bench_track_latency_cycles,17
bsp_beamformer,bench_vector_cycles,256
bsp_beamformer,bench_weight_update_vectors,2
bsp_beamformer,cell_area_um2,313343
bsp_beamformer,core_area_um2,925888
bsp_beamformer,die_area_um2,967830
bsp_beamformer,excepted_endpoints,0
bsp_beamformer,exceptions,6
bsp_beamformer,hold_slack_ns,0.06807
bsp_beamformer,period_ns,7.407
bsp_beamformer,power_mw,29.8182
bsp_beamformer,setup_slack_ns,0.80014
bsp_beamformer,synth_cells,16816
bsp_beamformer,timed_endpoints,15498
bsp_beamformer,wire_length_um,782925
bsp_top,bench_mac_units,2
bsp_top,bench_track_latency_cycles,17
bsp_top,bench_vector_cycles,256
bsp_top,bench_weight_update_vectors,2
bsp_top,cell_area_um2,409878
bsp_top,core_area_um2,8.33299e+06
bsp_top,die_area_um2,8.70701e+06
bsp_top,excepted_endpoints,5298
bsp_top,exceptions,18
bsp_top,hold_slack_ns,0.058035
bsp_top,max_delays_ns,23.7035
bsp_top,period_ns,7.407
bsp_top,power_mw,146.123
bsp_top,setup_slack_ns,0.427052
bsp_top,synth_cells,18585
bsp_top,timed_endpoints,37178
bsp_top,track_latency_over_slots,9
bsp_top,vector_cycles_times_units,512
bsp_top,wire_length_um,2.91141e+06
