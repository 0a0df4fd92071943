name,figure,value
fme,bench_cycles_per_mb,485
fme,cell_area_um2,1.74805e+06
fme,core_area_um2,4.12859e+06
fme,die_area_um2,4.24454e+06
fme,excepted_endpoints,1870
fme,exceptions,18
fme,hold_slack_ns,0.041246
fme,max_delays_ns,28.5
fme,period_ns,7.142
fme,power_mw,71.7147
fme,setup_slack_ns,0.335421
fme,synth_cells,78010
fme,timed_endpoints,99996
fme,wire_length_um,6.6532e+06
