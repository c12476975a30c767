name,figure,value
bsp_beamformer,bench_mac_units,2
bsp_beamformer,bench_track_latency_cycles,17
bsp_beamformer,bench_vector_cycles,256
bsp_beamformer,bench_weight_update_vectors,2
bsp_beamformer,cell_area_um2,300682
bsp_beamformer,core_area_um2,895363
bsp_beamformer,die_area_um2,936615
bsp_beamformer,excepted_endpoints,0
bsp_beamformer,exceptions,6
bsp_beamformer,hold_slack_ns,0.076918
bsp_beamformer,period_ns,7.407
bsp_beamformer,power_mw,20.0608
bsp_beamformer,setup_slack_ns,0.576834
bsp_beamformer,synth_cells,13970
bsp_beamformer,timed_endpoints,16188
bsp_beamformer,wire_length_um,830062
bsp_top,bench_mac_units,2
bsp_top,bench_track_latency_cycles,17
bsp_top,bench_vector_cycles,256
bsp_top,bench_weight_update_vectors,2
bsp_top,cell_area_um2,393329
bsp_top,core_area_um2,8.0277e+06
bsp_top,die_area_um2,8.39487e+06
bsp_top,excepted_endpoints,5298
bsp_top,exceptions,18
bsp_top,hold_slack_ns,0.060827
bsp_top,max_delays_ns,23.7035
bsp_top,period_ns,7.407
bsp_top,power_mw,93.7669
bsp_top,setup_slack_ns,0.513668
bsp_top,synth_cells,14428
bsp_top,timed_endpoints,38398
bsp_top,track_latency_over_slots,9
bsp_top,vector_cycles_times_units,512
bsp_top,wire_length_um,2.65927e+06
