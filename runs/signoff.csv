name,figure,value
rfc_coder,bench_cycles,13221
rfc_coder,bench_idle_end_ns,16178.5
rfc_coder,bench_idle_start_ns,14678.5
rfc_coder,bench_load_end_ns,9784.38
rfc_coder,bench_load_start_ns,4024.38
rfc_coder,bench_tile_cycles,192
rfc_coder,cell_area_um2,2470.99
rfc_coder,core_area_um2,10109.5
rfc_coder,die_area_um2,10551.1
rfc_coder,excepted_endpoints,0
rfc_coder,exceptions,4
rfc_coder,hold_slack_ns,0.005697
rfc_coder,period_ns,1.25
rfc_coder,power_mw,39.9911
rfc_coder,setup_slack_ns,0.032185
rfc_coder,synth_cells,17600
rfc_coder,timed_endpoints,11434
rfc_coder,wire_length_um,101753
rfc_coder_eco,bench_cycles,13221
rfc_coder_eco,bench_idle_end_ns,16178.5
rfc_coder_eco,bench_idle_start_ns,14678.5
rfc_coder_eco,bench_load_end_ns,9784.38
rfc_coder_eco,bench_load_start_ns,4024.38
rfc_coder_eco,bench_tile_cycles,192
rfc_coder_eco,cell_area_um2,2474.08
rfc_coder_eco,core_area_um2,10109.5
rfc_coder_eco,die_area_um2,10551.1
rfc_coder_eco,eco_cells,35
rfc_coder_eco,excepted_endpoints,0
rfc_coder_eco,exceptions,4
rfc_coder_eco,hold_slack_ns,0.005821
rfc_coder_eco,period_ns,1.25
rfc_coder_eco,power_mw,40.004
rfc_coder_eco,setup_slack_ns,0.013459
rfc_coder_eco,synth_cells,17538
rfc_coder_eco,timed_endpoints,11434
rfc_coder_eco,wire_length_um,102472
rfc_frontend,bench_cycles,13221
rfc_frontend,bench_idle_end_ns,16178.5
rfc_frontend,bench_idle_start_ns,14678.5
rfc_frontend,bench_load_end_ns,9784.38
rfc_frontend,bench_load_start_ns,4024.38
rfc_frontend,bench_tile_cycles,192
rfc_frontend,cell_area_um2,3881.95
rfc_frontend,core_area_um2,8924.83
rfc_frontend,die_area_um2,9337.62
rfc_frontend,excepted_endpoints,0
rfc_frontend,exceptions,4
rfc_frontend,hold_slack_ns,0.007687
rfc_frontend,period_ns,1.25
rfc_frontend,power_mw,28.7949
rfc_frontend,setup_slack_ns,0.062803
rfc_frontend,synth_cells,23847
rfc_frontend,timed_endpoints,22678
rfc_frontend,wire_length_um,145932
rfc_top,bench_cycles,13221
rfc_top,bench_idle_end_ns,16178.5
rfc_top,bench_idle_start_ns,14678.5
rfc_top,bench_load_end_ns,9784.38
rfc_top,bench_load_start_ns,4024.38
rfc_top,bench_tile_cycles,192
rfc_top,cell_area_um2,4385.53
rfc_top,core_area_um2,72195.1
rfc_top,die_area_um2,73407.8
rfc_top,excepted_endpoints,634
rfc_top,exceptions,12
rfc_top,hold_slack_ns,0.007814
rfc_top,max_delays_ns,1.25
rfc_top,period_ns,1.25
rfc_top,power_mw,191.307
rfc_top,setup_slack_ns,0.052286
rfc_top,synth_cells,21284
rfc_top,timed_endpoints,31066
rfc_top,wire_length_um,236696
rfc_top_eco,bench_cycles,13221
rfc_top_eco,bench_idle_end_ns,16178.5
rfc_top_eco,bench_idle_start_ns,14678.5
rfc_top_eco,bench_load_end_ns,9784.38
rfc_top_eco,bench_load_start_ns,4024.38
rfc_top_eco,bench_tile_cycles,192
rfc_top_eco,cell_area_um2,4385.53
rfc_top_eco,core_area_um2,72195.1
rfc_top_eco,die_area_um2,73407.8
rfc_top_eco,eco_cells,0
rfc_top_eco,excepted_endpoints,634
rfc_top_eco,exceptions,12
rfc_top_eco,hold_slack_ns,0.007814
rfc_top_eco,max_delays_ns,1.25
rfc_top_eco,period_ns,1.25
rfc_top_eco,power_mw,191.359
rfc_top_eco,setup_slack_ns,0.052286
rfc_top_eco,synth_cells,21284
rfc_top_eco,timed_endpoints,31066
rfc_top_eco,wire_length_um,236696
