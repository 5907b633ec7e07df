name,figure,value
lira_imc,bench_cycles,12797
lira_imc,bench_evict_per_cycle,0.78
lira_imc,bench_peak_evict_per_cycle,1
lira_imc,bench_peak_probe_per_cycle,0.998
lira_imc,bench_probe_latency_cycles,6
lira_imc,cell_area_um2,19384.9
lira_imc,core_area_um2,57844.4
lira_imc,die_area_um2,59629.3
lira_imc,hold_slack_ns,0.007542
lira_imc,period_ns,1
lira_imc,setup_slack_ns,0.00337
lira_imc,synth_cells,110755
lira_imc,wire_length_um,1.58497e+06
