name,figure,value
alness_trk,bench_block_wait_cycles,5370
alness_trk,bench_idle_end_ns,5.50051e+06
alness_trk,bench_idle_start_ns,5.25052e+06
alness_trk,bench_load_end_ns,4.75052e+06
alness_trk,bench_load_start_ns,500581
alness_trk,bench_pass_cycles,2056
alness_trk,bench_swap_cycles,11
alness_trk,cell_area_um2,1.56562e+06
alness_trk,core_area_um2,4.55524e+06
alness_trk,die_area_um2,4.59517e+06
alness_trk,excepted_endpoints,4150
alness_trk,exceptions,14
alness_trk,hold_slack_ns,0.052559
alness_trk,max_delays_ns,8
alness_trk,period_ns,8.333
alness_trk,power_mw,60.2089
alness_trk,setup_slack_ns,0.036919
alness_trk,synth_cells,72782
alness_trk,timed_endpoints,50375
alness_trk,wire_length_um,5.22649e+06
alness_trk_eco1,bench_block_wait_cycles,5370
alness_trk_eco1,bench_idle_end_ns,5.50051e+06
alness_trk_eco1,bench_idle_start_ns,5.25052e+06
alness_trk_eco1,bench_load_end_ns,4.75052e+06
alness_trk_eco1,bench_load_start_ns,500581
alness_trk_eco1,bench_pass_cycles,2056
alness_trk_eco1,bench_swap_cycles,11
alness_trk_eco1,cell_area_um2,1.56674e+06
alness_trk_eco1,core_area_um2,4.55524e+06
alness_trk_eco1,die_area_um2,4.59517e+06
alness_trk_eco1,excepted_endpoints,4152
alness_trk_eco1,exceptions,14
alness_trk_eco1,hold_slack_ns,0.052559
alness_trk_eco1,max_delays_ns,8
alness_trk_eco1,period_ns,8.333
alness_trk_eco1,power_mw,60.2452
alness_trk_eco1,setup_slack_ns,0.034525
alness_trk_eco1,synth_cells,73059
alness_trk_eco1,timed_endpoints,50376
alness_trk_eco1,wire_length_um,5.23592e+06
alness_trk_eco2,bench_block_wait_cycles,5370
alness_trk_eco2,bench_idle_end_ns,5.50051e+06
alness_trk_eco2,bench_idle_start_ns,5.25052e+06
alness_trk_eco2,bench_load_end_ns,4.75052e+06
alness_trk_eco2,bench_load_start_ns,500581
alness_trk_eco2,bench_pass_cycles,2056
alness_trk_eco2,bench_swap_cycles,11
alness_trk_eco2,cell_area_um2,1.56205e+06
alness_trk_eco2,core_area_um2,4.55524e+06
alness_trk_eco2,die_area_um2,4.59517e+06
alness_trk_eco2,excepted_endpoints,4164
alness_trk_eco2,exceptions,14
alness_trk_eco2,hold_slack_ns,0.028954
alness_trk_eco2,max_delays_ns,8
alness_trk_eco2,period_ns,8.333
alness_trk_eco2,power_mw,59.2151
alness_trk_eco2,setup_slack_ns,0.13471
alness_trk_eco2,synth_cells,72755
alness_trk_eco2,timed_endpoints,50395
alness_trk_eco2,wire_length_um,5.25317e+06
alness_trk_eco3,bench_block_wait_cycles,5370
alness_trk_eco3,bench_idle_end_ns,5.50051e+06
alness_trk_eco3,bench_idle_start_ns,5.25052e+06
alness_trk_eco3,bench_load_end_ns,4.75052e+06
alness_trk_eco3,bench_load_start_ns,500581
alness_trk_eco3,bench_pass_cycles,2056
alness_trk_eco3,bench_swap_cycles,11
alness_trk_eco3,cell_area_um2,1.56451e+06
alness_trk_eco3,core_area_um2,4.55524e+06
alness_trk_eco3,die_area_um2,4.59517e+06
alness_trk_eco3,excepted_endpoints,4156
alness_trk_eco3,exceptions,14
alness_trk_eco3,hold_slack_ns,0.050473
alness_trk_eco3,max_delays_ns,8
alness_trk_eco3,period_ns,8.333
alness_trk_eco3,power_mw,59.359
alness_trk_eco3,setup_slack_ns,0.003999
alness_trk_eco3,synth_cells,73296
alness_trk_eco3,timed_endpoints,50391
alness_trk_eco3,wire_length_um,5.23499e+06
