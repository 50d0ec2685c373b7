name,figure,value
cfe,bench_burst_cycles,12635
cfe,bench_busy_end_ns,523564
cfe,bench_busy_start_ns,60754
cfe,bench_search_rounds,32
cfe,burst_cycles_over_search,3035
cfe,cell_area_um2,2.1595e+06
cfe,core_area_um2,6.05357e+06
cfe,die_area_um2,6.27334e+06
cfe,excepted_endpoints,427
cfe,exceptions,16
cfe,hold_slack_ns,0.019728
cfe,max_delays_ns,7.326
cfe,period_ns,7.326
cfe,power_mw,73.1746
cfe,setup_slack_ns,-0.361759
cfe,synth_cells,126839
cfe,timed_endpoints,89312
cfe,wire_length_um,7.72275e+06
