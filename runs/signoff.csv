name,figure,value
lira_imc,bench_cycles,12783
lira_imc,bench_evict_per_cycle,0.805
lira_imc,bench_peak_evict_per_cycle,1
lira_imc,bench_peak_probe_per_cycle,0.997
lira_imc,bench_probe_latency_cycles,6
lira_imc,cell_area_um2,20556.9
lira_imc,core_area_um2,57844.4
lira_imc,die_area_um2,59629.3
lira_imc,excepted_endpoints,1266
lira_imc,exceptions,14
lira_imc,hold_slack_ns,0.001893
lira_imc,max_delays_ns,1
lira_imc,period_ns,1
lira_imc,power_mw,202.152
lira_imc,setup_slack_ns,0.024626
lira_imc,synth_cells,111310
lira_imc,timed_endpoints,148498
lira_imc,wire_length_um,1.62098e+06
