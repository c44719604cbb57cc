name,figure,value
asrc,bench_fir_cycles_per_sample,64
asrc,cell_area_um2,10271.6
asrc,core_area_um2,55071.8
asrc,die_area_um2,57120.9
asrc,excepted_endpoints,2196
asrc,exceptions,15
asrc,hold_slack_ns,0.008343
asrc,max_delays_ns,1
asrc,period_ns,1
asrc,power_mw,87.3823
asrc,setup_slack_ns,0.066304
asrc,synth_cells,70580
asrc,timed_endpoints,43540
asrc,wire_length_um,520985
asrc_eco1,bench_fir_cycles_per_sample,64
asrc_eco1,cell_area_um2,10271.6
asrc_eco1,core_area_um2,55071.8
asrc_eco1,die_area_um2,57120.9
asrc_eco1,excepted_endpoints,2200
asrc_eco1,exceptions,15
asrc_eco1,hold_slack_ns,0.008343
asrc_eco1,max_delays_ns,1
asrc_eco1,period_ns,1
asrc_eco1,power_mw,87.3828
asrc_eco1,setup_slack_ns,0.06628
asrc_eco1,synth_cells,70677
asrc_eco1,timed_endpoints,43546
asrc_eco1,wire_length_um,521609
asrc_fast,bench_fir_cycles_per_sample,64
asrc_fast,cell_area_um2,10272.2
asrc_fast,core_area_um2,55071.8
asrc_fast,die_area_um2,57120.9
asrc_fast,excepted_endpoints,2196
asrc_fast,exceptions,15
asrc_fast,hold_slack_ns,0.005896
asrc_fast,max_delays_ns,0.909
asrc_fast,period_ns,0.909
asrc_fast,power_mw,92.1477
asrc_fast,setup_slack_ns,0.035259
asrc_fast,synth_cells,70580
asrc_fast,timed_endpoints,43540
asrc_fast,wire_length_um,520974
asrc_fast_eco1,bench_fir_cycles_per_sample,64
asrc_fast_eco1,cell_area_um2,10272.2
asrc_fast_eco1,core_area_um2,55071.8
asrc_fast_eco1,die_area_um2,57120.9
asrc_fast_eco1,excepted_endpoints,2200
asrc_fast_eco1,exceptions,15
asrc_fast_eco1,hold_slack_ns,0.005896
asrc_fast_eco1,max_delays_ns,0.909
asrc_fast_eco1,period_ns,0.909
asrc_fast_eco1,power_mw,92.1484
asrc_fast_eco1,setup_slack_ns,0.035132
asrc_fast_eco1,synth_cells,70677
asrc_fast_eco1,timed_endpoints,43546
asrc_fast_eco1,wire_length_um,521565
