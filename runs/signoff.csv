name,figure,value
cfe,bench_burst_cycles,12595
cfe,bench_busy_end_ns,523330
cfe,bench_busy_start_ns,61985
cfe,bench_search_rounds,32
cfe,burst_cycles_over_search,2995
cfe,cell_area_um2,2.02526e+06
cfe,core_area_um2,5.80551e+06
cfe,die_area_um2,6.02078e+06
cfe,excepted_endpoints,431
cfe,exceptions,16
cfe,hold_slack_ns,0.046382
cfe,max_delays_ns,7.326
cfe,period_ns,7.326
cfe,power_mw,73.3392
cfe,setup_slack_ns,-0.331323
cfe,synth_cells,112010
cfe,timed_endpoints,87845
cfe,wire_length_um,7.39961e+06
