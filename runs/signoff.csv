name,figure,value
bsp_beamformer,bench_mac_units,2
bsp_beamformer,bench_track_latency_cycles,17
bsp_beamformer,bench_vector_cycles,256
bsp_beamformer,bench_weight_update_vectors,2
bsp_beamformer,cell_area_um2,309317
bsp_beamformer,core_area_um2,895363
bsp_beamformer,die_area_um2,936615
bsp_beamformer,excepted_endpoints,0
bsp_beamformer,exceptions,6
bsp_beamformer,hold_slack_ns,0.080615
bsp_beamformer,period_ns,6.667
bsp_beamformer,power_mw,22.9765
bsp_beamformer,setup_slack_ns,0.354265
bsp_beamformer,synth_cells,14386
bsp_beamformer,timed_endpoints,16668
bsp_beamformer,wire_length_um,813888
bsp_top,bench_mac_units,2
bsp_top,bench_track_latency_cycles,17
bsp_top,bench_vector_cycles,256
bsp_top,bench_weight_update_vectors,2
bsp_top,cell_area_um2,410374
bsp_top,core_area_um2,8.0277e+06
bsp_top,die_area_um2,8.39487e+06
bsp_top,excepted_endpoints,5390
bsp_top,exceptions,19
bsp_top,hold_slack_ns,0.098434
bsp_top,max_delays_ns,23.3335
bsp_top,period_ns,6.667
bsp_top,power_mw,106.715
bsp_top,setup_slack_ns,0.1234
bsp_top,synth_cells,15234
bsp_top,timed_endpoints,37580
bsp_top,track_latency_over_slots,9
bsp_top,vector_cycles_times_units,512
bsp_top,wire_length_um,2.95404e+06
