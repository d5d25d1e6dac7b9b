name,figure,value
ror_top,bench_cycles,64586
ror_top,bench_records_dropped,0
ror_top,bench_sample_rate_permille,1000
ror_top,cell_area_um2,1.34883e+06
ror_top,core_area_um2,4.30776e+06
ror_top,die_area_um2,4.41766e+06
ror_top,excepted_endpoints,91670
ror_top,exceptions,24
ror_top,hold_slack_ns,0.037521
ror_top,max_delays_ns,80.517
ror_top,period_ns,9.433
ror_top,power_mw,147.827
ror_top,setup_slack_ns,0.542898
ror_top,synth_cells,101852
ror_top,timed_endpoints,187703
ror_top,wire_length_um,6.48724e+06
ror_top_eco1,bench_cycles,64586
ror_top_eco1,bench_records_dropped,0
ror_top_eco1,bench_sample_rate_permille,1000
ror_top_eco1,cell_area_um2,1.33352e+06
ror_top_eco1,core_area_um2,4.30776e+06
ror_top_eco1,die_area_um2,4.41766e+06
ror_top_eco1,excepted_endpoints,91382
ror_top_eco1,exceptions,24
ror_top_eco1,hold_slack_ns,0.071534
ror_top_eco1,max_delays_ns,80.517
ror_top_eco1,period_ns,9.433
ror_top_eco1,power_mw,246.584
ror_top_eco1,setup_slack_ns,0.278093
ror_top_eco1,synth_cells,103635
ror_top_eco1,timed_endpoints,187312
ror_top_eco1,wire_length_um,6.50542e+06
