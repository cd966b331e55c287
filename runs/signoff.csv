name,figure,value
cpmd_chip,bench_cycles_per_symbol,32
cpmd_chip,bench_latency_symbols,263
cpmd_chip,cell_area_um2,1.24935e+06
cpmd_chip,core_area_um2,4.18354e+06
cpmd_chip,die_area_um2,7.59554e+06
cpmd_chip,excepted_endpoints,36712
cpmd_chip,exceptions,27
cpmd_chip,hold_slack_ns,0.056474
cpmd_chip,max_delays_ns,7.5
cpmd_chip,multicycles,30
cpmd_chip,period_ns,7.5
cpmd_chip,power_mw,121.564
cpmd_chip,setup_slack_ns,0.052117
cpmd_chip,synth_cells,121458
cpmd_chip,timed_endpoints,120644
cpmd_chip,wire_length_um,4.5387e+06
