name,figure,value
fme,bench_cycles_per_mb,485
fme,cell_area_um2,1.85453e+06
fme,core_area_um2,4.12859e+06
fme,die_area_um2,4.24454e+06
fme,excepted_endpoints,2350
fme,exceptions,19
fme,hold_slack_ns,0.070909
fme,max_delays_ns,28.125
fme,period_ns,6.25
fme,power_mw,76.3007
fme,setup_slack_ns,0.067124
fme,synth_cells,78492
fme,timed_endpoints,100591
fme,wire_length_um,6.90842e+06
fme_compact,bench_cycles_per_mb,485
fme_compact,cell_area_um2,1.83214e+06
fme_compact,core_area_um2,3.59821e+06
fme_compact,die_area_um2,3.7047e+06
fme_compact,excepted_endpoints,2334
fme_compact,exceptions,19
fme_compact,hold_slack_ns,0.068054
fme_compact,max_delays_ns,28.125
fme_compact,period_ns,6.25
fme_compact,power_mw,74.648
fme_compact,setup_slack_ns,0.021934
fme_compact,synth_cells,78492
fme_compact,timed_endpoints,100563
fme_compact,wire_length_um,6.22327e+06
fme_eco1,bench_cycles_per_mb,485
fme_eco1,cell_area_um2,1.75e+06
fme_eco1,core_area_um2,4.12859e+06
fme_eco1,die_area_um2,4.24454e+06
fme_eco1,excepted_endpoints,1870
fme_eco1,exceptions,18
fme_eco1,hold_slack_ns,0.041242
fme_eco1,max_delays_ns,28.5
fme_eco1,period_ns,7.142
fme_eco1,power_mw,71.7432
fme_eco1,setup_slack_ns,0.33527
fme_eco1,synth_cells,78069
fme_eco1,timed_endpoints,100110
fme_eco1,wire_length_um,6.6778e+06
fme_eco2,bench_cycles_per_mb,485
fme_eco2,cell_area_um2,1.78949e+06
fme_eco2,core_area_um2,4.12859e+06
fme_eco2,die_area_um2,4.24454e+06
fme_eco2,excepted_endpoints,2774
fme_eco2,exceptions,18
fme_eco2,hold_slack_ns,0.039946
fme_eco2,max_delays_ns,28.5
fme_eco2,period_ns,7.142
fme_eco2,power_mw,76.4137
fme_eco2,setup_slack_ns,0.098076
fme_eco2,synth_cells,78217
fme_eco2,timed_endpoints,101484
fme_eco2,wire_length_um,7.02853e+06
