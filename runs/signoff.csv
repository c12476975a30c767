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
