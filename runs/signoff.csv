name,figure,value
swa_part,bench_cycles,5334
swa_part,bench_dense_tile_cycles,960
swa_part,bench_final_pass_cycles,96
swa_part,bench_sparse_tile_cycles,192
swa_part,bench_window_latency,8
swa_part,cell_area_um2,6397.69
swa_part,core_area_um2,18519.6
swa_part,die_area_um2,19784.9
swa_part,excepted_endpoints,0
swa_part,exceptions,3
swa_part,hold_slack_ns,0.00664
swa_part,period_ns,1
swa_part,power_mw,36.8418
swa_part,setup_slack_ns,0.008211
swa_part,synth_cells,34128
swa_part,timed_endpoints,55111
swa_part,wire_length_um,315724
swa_top,bench_cycles,5334
swa_top,bench_dense_tile_cycles,960
swa_top,bench_final_pass_cycles,96
swa_top,bench_sparse_tile_cycles,192
swa_top,bench_window_latency,8
swa_top,cell_area_um2,2446.52
swa_top,core_area_um2,191570
swa_top,die_area_um2,196353
swa_top,excepted_endpoints,834
swa_top,exceptions,14
swa_top,hold_slack_ns,0.007618
swa_top,max_delays_ns,8.5
swa_top,period_ns,1
swa_top,power_mw,309.676
swa_top,setup_slack_ns,0.028494
swa_top,synth_cells,8447
swa_top,timed_endpoints,28239
swa_top,wire_length_um,250379
