name,figure,value
cfe,bench_burst_cycles,12595
cfe,bench_busy_end_ns,522099
cfe,bench_busy_start_ns,60754
cfe,bench_search_rounds,32
cfe,burst_cycles_over_search,2995
cfe,cell_area_um2,2.03472e+06
cfe,core_area_um2,5.76063e+06
cfe,die_area_um2,5.97507e+06
cfe,excepted_endpoints,427
cfe,exceptions,16
cfe,hold_slack_ns,0.04913
cfe,max_delays_ns,7.326
cfe,period_ns,7.326
cfe,power_mw,73.357
cfe,setup_slack_ns,-0.463573
cfe,synth_cells,111101
cfe,timed_endpoints,87974
cfe,wire_length_um,7.3518e+06
