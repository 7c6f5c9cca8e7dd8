name,figure,value
wfl_part,bench_cycles,7726
wfl_part,bench_full_end_ns,23027.3
wfl_part,bench_full_start_ns,7402.34
wfl_part,bench_idle_end_ns,40339.8
wfl_part,bench_idle_start_ns,24714.8
wfl_part,bench_records_per_kcycle,1000
wfl_part,cell_area_um2,362022
wfl_part,core_area_um2,1.171e+06
wfl_part,die_area_um2,1.18811e+06
wfl_part,excepted_endpoints,0
wfl_part,exceptions,4
wfl_part,hold_slack_ns,0.10029
wfl_part,period_ns,7.8125
wfl_part,power_mw,19.2022
wfl_part,setup_slack_ns,0.425587
wfl_part,synth_cells,15664
wfl_part,timed_endpoints,14534
wfl_part,wire_length_um,1.11307e+06
wfl_top,bench_cycles,7726
wfl_top,bench_full_end_ns,23027.3
wfl_top,bench_full_start_ns,7402.34
wfl_top,bench_idle_end_ns,40339.8
wfl_top,bench_idle_start_ns,24714.8
wfl_top,bench_records_per_kcycle,1000
wfl_top,cell_area_um2,497242
wfl_top,core_area_um2,6.27629e+06
wfl_top,die_area_um2,6.3192e+06
wfl_top,excepted_endpoints,3466
wfl_top,exceptions,6
wfl_top,hold_slack_ns,0.094268
wfl_top,max_delays_ns,47.8125
wfl_top,period_ns,7.8125
wfl_top,power_mw,90.6131
wfl_top,setup_slack_ns,0.065365
wfl_top,synth_cells,13962
wfl_top,timed_endpoints,24528
wfl_top,wire_length_um,3.56249e+06
wfl_top_eco1,bench_cycles,7714
wfl_top_eco1,bench_full_end_ns,22933.6
wfl_top_eco1,bench_full_start_ns,7308.59
wfl_top_eco1,bench_idle_end_ns,40246.1
wfl_top_eco1,bench_idle_start_ns,24621.1
wfl_top_eco1,bench_records_per_kcycle,1000
wfl_top_eco1,cell_area_um2,486980
wfl_top_eco1,core_area_um2,6.25979e+06
wfl_top_eco1,die_area_um2,6.3091e+06
wfl_top_eco1,excepted_endpoints,3442
wfl_top_eco1,exceptions,6
wfl_top_eco1,hold_slack_ns,0.071306
wfl_top_eco1,max_delays_ns,47.8125
wfl_top_eco1,period_ns,7.8125
wfl_top_eco1,power_mw,90.9133
wfl_top_eco1,setup_slack_ns,0.094589
wfl_top_eco1,synth_cells,13930
wfl_top_eco1,timed_endpoints,24483
wfl_top_eco1,wire_length_um,3.61857e+06
