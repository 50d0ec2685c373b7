name,figure,value
cfe,bench_burst_cycles,12595
cfe,bench_busy_end_ns,522099
cfe,bench_busy_start_ns,60754
cfe,bench_search_rounds,32
cfe,burst_cycles_over_search,2995
cfe,cell_area_um2,2.04083e+06
cfe,core_area_um2,5.76063e+06
cfe,die_area_um2,5.97507e+06
cfe,excepted_endpoints,427
cfe,exceptions,16
cfe,hold_slack_ns,0.049303
cfe,max_delays_ns,7.326
cfe,period_ns,7.326
cfe,power_mw,74.0254
cfe,setup_slack_ns,-0.319095
cfe,synth_cells,111153
cfe,timed_endpoints,87890
cfe,wire_length_um,7.3029e+06
