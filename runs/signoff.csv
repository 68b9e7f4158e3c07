name,figure,value
cre,bench_beats_per_kcycle,950
cre,bench_top1_beats_per_kcycle,667
cre,bench_uncontended_beats_per_kcycle,1000
cre,cell_area_um2,5901.24
cre,core_area_um2,14510.3
cre,die_area_um2,15606.7
cre,excepted_endpoints,13341
cre,exceptions,19
cre,hold_slack_ns,0.014475
cre,max_delays_ns,8.111
cre,period_ns,1.111
cre,power_mw,70.798
cre,setup_slack_ns,0.016672
cre,synth_cells,37494
cre,timed_endpoints,31300
cre,wire_length_um,253189
