name,figure,value
gme,bench_backpressure_block_cycles,65.7
gme,bench_block_cycles,65.7
gme,bench_one_model_block_cycles,67.5
gme,cell_area_um2,14910.7
gme,core_area_um2,48659.9
gme,die_area_um2,49617.6
gme,excepted_endpoints,4
gme,exceptions,4
gme,hold_slack_ns,0.008378
gme,max_delays_ns,0.889
gme,period_ns,0.889
gme,power_mw,31.4548
gme,setup_slack_ns,0.030664
gme,synth_cells,74959
gme,timed_endpoints,100906
gme,wire_length_um,567823
