name,figure,value
bfrm_lane_pair,bench_cycles,35741
bfrm_lane_pair,bench_out_bits_per_cycle,32
bfrm_lane_pair,cell_area_um2,1927.04
bfrm_lane_pair,core_area_um2,3056.9
bfrm_lane_pair,die_area_um2,3245.39
bfrm_lane_pair,excepted_endpoints,668
bfrm_lane_pair,exceptions,25
bfrm_lane_pair,hold_slack_ns,0.01031
bfrm_lane_pair,max_delays_ns,0.6
bfrm_lane_pair,period_ns,0.80376
bfrm_lane_pair,power_mw,1.0175
bfrm_lane_pair,setup_slack_ns,0.036109
bfrm_lane_pair,synth_cells,10988
bfrm_lane_pair,timed_endpoints,11671
bfrm_lane_pair,wire_length_um,51020.5
bfrm_top,bench_cycles,35741
bfrm_top,bench_out_bits_per_cycle,32
bfrm_top,cell_area_um2,1895.6
bfrm_top,core_area_um2,51086.9
bfrm_top,die_area_um2,52259.4
bfrm_top,excepted_endpoints,624
bfrm_top,exceptions,28
bfrm_top,hold_slack_ns,0.005029
bfrm_top,max_delays_ns,1.27
bfrm_top,period_ns,0.80376
bfrm_top,power_mw,92.6253
bfrm_top,setup_slack_ns,0.067365
bfrm_top,synth_cells,8252
bfrm_top,timed_endpoints,15334
bfrm_top,wire_length_um,165398
bfrm_top-b1_block,bench_cycles,35741
bfrm_top-b1_block,bench_out_bits_per_cycle,32
bfrm_top-b1_block,cell_area_um2,2261.59
bfrm_top-b1_block,core_area_um2,51086.9
bfrm_top-b1_block,die_area_um2,52259.4
bfrm_top-b1_block,excepted_endpoints,616
bfrm_top-b1_block,exceptions,26
bfrm_top-b1_block,hold_slack_ns,0.009306
bfrm_top-b1_block,max_delays_ns,1.27
bfrm_top-b1_block,period_ns,0.80376
bfrm_top-b1_block,power_mw,93.7637
bfrm_top-b1_block,setup_slack_ns,0.077392
bfrm_top-b1_block,synth_cells,8251
bfrm_top-b1_block,timed_endpoints,15290
bfrm_top-b1_block,wire_length_um,165199
bfrm_top-lof_seen,bench_cycles,35741
bfrm_top-lof_seen,bench_out_bits_per_cycle,32
bfrm_top-lof_seen,cell_area_um2,1902.27
bfrm_top-lof_seen,core_area_um2,51086.9
bfrm_top-lof_seen,die_area_um2,52259.4
bfrm_top-lof_seen,excepted_endpoints,624
bfrm_top-lof_seen,exceptions,28
bfrm_top-lof_seen,hold_slack_ns,0.008957
bfrm_top-lof_seen,max_delays_ns,1.27
bfrm_top-lof_seen,period_ns,0.80376
bfrm_top-lof_seen,power_mw,92.9008
bfrm_top-lof_seen,setup_slack_ns,0.049312
bfrm_top-lof_seen,synth_cells,8286
bfrm_top-lof_seen,timed_endpoints,15334
bfrm_top-lof_seen,wire_length_um,162161
bfrm_top_deep,bench_cycles,35741
bfrm_top_deep,bench_out_bits_per_cycle,32
bfrm_top_deep,cell_area_um2,1926.54
bfrm_top_deep,core_area_um2,53460.4
bfrm_top_deep,die_area_um2,54645.1
bfrm_top_deep,excepted_endpoints,624
bfrm_top_deep,exceptions,28
bfrm_top_deep,hold_slack_ns,0.004511
bfrm_top_deep,max_delays_ns,1.27
bfrm_top_deep,own_cells_power_mw,6.04869
bfrm_top_deep,period_ns,0.80376
bfrm_top_deep,power_mw,92.7939
bfrm_top_deep,setup_slack_ns,0.025852
bfrm_top_deep,synth_cells,8340
bfrm_top_deep,timed_endpoints,15502
bfrm_top_deep,wire_length_um,169945
