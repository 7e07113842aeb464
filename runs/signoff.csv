name,figure,value
gme,bench_backpressure_block_cycles,65.7
gme,bench_block_cycles,65.7
gme,bench_one_model_block_cycles,67.5
gme,cell_area_um2,14934
gme,core_area_um2,48659.9
gme,die_area_um2,49617.6
gme,excepted_endpoints,4
gme,exceptions,4
gme,hold_slack_ns,0.008469
gme,max_delays_ns,0.833
gme,period_ns,0.833
gme,power_mw,32.9587
gme,setup_slack_ns,0.020953
gme,synth_cells,75281
gme,timed_endpoints,100906
gme,wire_length_um,570466
gme-14,bench_backpressure_block_cycles,65.7
gme-14,bench_block_cycles,65.7
gme-14,bench_one_model_block_cycles,67.5
gme-14,cell_area_um2,14920
gme-14,core_area_um2,48659.9
gme-14,die_area_um2,49617.6
gme-14,excepted_endpoints,4
gme-14,exceptions,4
gme-14,hold_slack_ns,0.008156
gme-14,max_delays_ns,0.833
gme-14,period_ns,0.833
gme-14,power_mw,33.0018
gme-14,setup_slack_ns,0.028222
gme-14,synth_cells,75193
gme-14,timed_endpoints,100954
gme-14,wire_length_um,574189
gme-15,bench_backpressure_block_cycles,65.7
gme-15,bench_block_cycles,65.7
gme-15,bench_one_model_block_cycles,67.5
gme-15,cell_area_um2,14907.7
gme-15,core_area_um2,48659.9
gme-15,die_area_um2,49617.6
gme-15,excepted_endpoints,4
gme-15,exceptions,3
gme-15,hold_slack_ns,0.008338
gme-15,max_delays_ns,0.833
gme-15,period_ns,0.833
gme-15,power_mw,32.7147
gme-15,setup_slack_ns,0.013728
gme-15,synth_cells,75110
gme-15,timed_endpoints,126177
gme-15,wire_length_um,569456
gme-eco,bench_backpressure_block_cycles,65.7
gme-eco,bench_block_cycles,65.7
gme-eco,bench_one_model_block_cycles,67.5
gme-eco,cell_area_um2,14948.3
gme-eco,core_area_um2,48659.9
gme-eco,die_area_um2,49617.6
gme-eco,excepted_endpoints,4
gme-eco,exceptions,4
gme-eco,hold_slack_ns,0.008469
gme-eco,max_delays_ns,0.833
gme-eco,period_ns,0.833
gme-eco,power_mw,32.9598
gme-eco,setup_slack_ns,0.007513
gme-eco,synth_cells,75193
gme-eco,timed_endpoints,100954
gme-eco,wire_length_um,571380
gme-lc,bench_backpressure_block_cycles,65.7
gme-lc,bench_block_cycles,65.7
gme-lc,bench_one_model_block_cycles,67.5
gme-lc,cell_area_um2,14928.8
gme-lc,core_area_um2,54054.9
gme-lc,die_area_um2,55084.1
gme-lc,excepted_endpoints,4
gme-lc,exceptions,4
gme-lc,hold_slack_ns,0.006927
gme-lc,max_delays_ns,0.833
gme-lc,period_ns,0.833
gme-lc,power_mw,32.876
gme-lc,setup_slack_ns,0.030922
gme-lc,synth_cells,75110
gme-lc,timed_endpoints,100958
gme-lc,wire_length_um,560501
