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
cre_eco,bench_beats_per_kcycle,950
cre_eco,bench_top1_beats_per_kcycle,667
cre_eco,bench_uncontended_beats_per_kcycle,1000
cre_eco,cell_area_um2,5963.67
cre_eco,core_area_um2,14510.3
cre_eco,die_area_um2,15606.7
cre_eco,excepted_endpoints,13664
cre_eco,exceptions,19
cre_eco,hold_slack_ns,0.01149
cre_eco,max_delays_ns,8.111
cre_eco,period_ns,1.111
cre_eco,power_mw,70.8109
cre_eco,setup_slack_ns,0.015589
cre_eco,synth_cells,38010
cre_eco,timed_endpoints,31783
cre_eco,wire_length_um,257705
cre_metal,bench_beats_per_kcycle,950
cre_metal,bench_top1_beats_per_kcycle,667
cre_metal,bench_uncontended_beats_per_kcycle,1000
cre_metal,cell_area_um2,6055.82
cre_metal,core_area_um2,14510.3
cre_metal,die_area_um2,15606.7
cre_metal,excepted_endpoints,13667
cre_metal,exceptions,19
cre_metal,hold_slack_ns,0.011352
cre_metal,max_delays_ns,8.111
cre_metal,period_ns,1.111
cre_metal,power_mw,70.8144
cre_metal,setup_slack_ns,0.01407
cre_metal,synth_cells,37920
cre_metal,timed_endpoints,31788
cre_metal,wire_length_um,258786
cre_spare,bench_beats_per_kcycle,950
cre_spare,bench_top1_beats_per_kcycle,667
cre_spare,bench_uncontended_beats_per_kcycle,1000
cre_spare,cell_area_um2,6055.82
cre_spare,core_area_um2,14510.3
cre_spare,die_area_um2,15606.7
cre_spare,excepted_endpoints,13664
cre_spare,exceptions,19
cre_spare,hold_slack_ns,0.011486
cre_spare,max_delays_ns,8.111
cre_spare,period_ns,1.111
cre_spare,power_mw,70.8132
cre_spare,setup_slack_ns,0.01268
cre_spare,synth_cells,38010
cre_spare,timed_endpoints,31783
cre_spare,wire_length_um,258500
