name,figure,value
asrc,bench_fir_cycles_per_sample,64
asrc,cell_area_um2,10260.9
asrc,core_area_um2,55071.8
asrc,die_area_um2,57120.9
asrc,excepted_endpoints,2196
asrc,exceptions,15
asrc,hold_slack_ns,0.008777
asrc,max_delays_ns,1
asrc,period_ns,1
asrc,power_mw,87.3784
asrc,setup_slack_ns,0.03627
asrc,synth_cells,70580
asrc,timed_endpoints,43540
asrc,wire_length_um,519970
asrc_eco1,bench_fir_cycles_per_sample,64
asrc_eco1,cell_area_um2,10260.9
asrc_eco1,core_area_um2,55071.8
asrc_eco1,die_area_um2,57120.9
asrc_eco1,excepted_endpoints,2200
asrc_eco1,exceptions,15
asrc_eco1,hold_slack_ns,0.008657
asrc_eco1,max_delays_ns,1
asrc_eco1,period_ns,1
asrc_eco1,power_mw,87.3796
asrc_eco1,setup_slack_ns,0.036267
asrc_eco1,synth_cells,70677
asrc_eco1,timed_endpoints,43546
asrc_eco1,wire_length_um,520563
