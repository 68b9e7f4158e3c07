name,figure,value
cre,bench_beats_per_kcycle,950
cre,bench_top1_beats_per_kcycle,667
cre,bench_uncontended_beats_per_kcycle,1000
cre,cell_area_um2,5922.92
cre,core_area_um2,14485.4
cre,die_area_um2,15580.6
cre,excepted_endpoints,1138
cre,exceptions,20
cre,hold_slack_ns,0.000757
cre,max_delays_ns,8.111
cre,period_ns,1.111
cre,power_mw,70.7073
cre,setup_slack_ns,0.012493
cre,synth_cells,37367
cre,timed_endpoints,25214
cre,wire_length_um,254874
