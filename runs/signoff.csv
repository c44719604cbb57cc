name,figure,value
asrc,bench_fir_cycles_per_sample,64
asrc,cell_area_um2,10498.9
asrc,core_area_um2,55071.8
asrc,die_area_um2,57120.9
asrc,excepted_endpoints,2612
asrc,exceptions,15
asrc,hold_slack_ns,0.002989
asrc,max_delays_ns,1
asrc,period_ns,1
asrc,power_mw,87.958
asrc,setup_slack_ns,0.023951
asrc,synth_cells,71955
asrc,timed_endpoints,45136
asrc,wire_length_um,537849
asrc_eco1,bench_fir_cycles_per_sample,64
asrc_eco1,cell_area_um2,10498.9
asrc_eco1,core_area_um2,55071.8
asrc_eco1,die_area_um2,57120.9
asrc_eco1,excepted_endpoints,2616
asrc_eco1,exceptions,15
asrc_eco1,hold_slack_ns,0.002621
asrc_eco1,max_delays_ns,1
asrc_eco1,period_ns,1
asrc_eco1,power_mw,87.9603
asrc_eco1,setup_slack_ns,0.023954
asrc_eco1,synth_cells,72148
asrc_eco1,timed_endpoints,45142
asrc_eco1,wire_length_um,538930
asrc_fast,bench_fir_cycles_per_sample,64
asrc_fast,cell_area_um2,10509.1
asrc_fast,core_area_um2,55071.8
asrc_fast,die_area_um2,57120.9
asrc_fast,excepted_endpoints,2612
asrc_fast,exceptions,15
asrc_fast,hold_slack_ns,0.007632
asrc_fast,max_delays_ns,0.909
asrc_fast,period_ns,0.909
asrc_fast,power_mw,92.7775
asrc_fast,setup_slack_ns,0.023208
asrc_fast,synth_cells,71955
asrc_fast,timed_endpoints,45136
asrc_fast,wire_length_um,538212
asrc_fast_eco1,bench_fir_cycles_per_sample,64
asrc_fast_eco1,cell_area_um2,10509.1
asrc_fast_eco1,core_area_um2,55071.8
asrc_fast_eco1,die_area_um2,57120.9
asrc_fast_eco1,excepted_endpoints,2616
asrc_fast_eco1,exceptions,15
asrc_fast_eco1,hold_slack_ns,0.007631
asrc_fast_eco1,max_delays_ns,0.909
asrc_fast_eco1,period_ns,0.909
asrc_fast_eco1,power_mw,92.7798
asrc_fast_eco1,setup_slack_ns,0.023439
asrc_fast_eco1,synth_cells,72148
asrc_fast_eco1,timed_endpoints,45142
asrc_fast_eco1,wire_length_um,539290
