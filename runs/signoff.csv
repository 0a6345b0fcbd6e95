name,figure,value
marg,bench_nonfinite_ppm,0
marg,bench_pass_cycles,1209
marg,bench_update_end_ns,35960.3
marg,bench_update_start_ns,15316.8
marg,cell_area_um2,10735.3
marg,core_area_um2,40253.8
marg,die_area_um2,41132.8
marg,excepted_endpoints,208
marg,exceptions,11
marg,hold_slack_ns,0.003226
marg,max_delays_ns,1
marg,period_ns,1.111
marg,power_mw,57.669
marg,setup_slack_ns,0.022389
marg,synth_cells,76048
marg,timed_endpoints,44090
marg,wire_length_um,559470
