name,figure,value
cpmd_chip,bench_cycles_per_symbol,32
cpmd_chip,bench_latency_symbols,263
cpmd_chip,cell_area_um2,1.30278e+06
cpmd_chip,core_area_um2,3.88236e+06
cpmd_chip,die_area_um2,7.19312e+06
cpmd_chip,excepted_endpoints,36434
cpmd_chip,exceptions,29
cpmd_chip,hold_slack_ns,0.051954
cpmd_chip,max_delays_ns,7.5
cpmd_chip,multicycles,30
cpmd_chip,period_ns,7.5
cpmd_chip,power_mw,144.318
cpmd_chip,setup_slack_ns,0.015135
cpmd_chip,synth_cells,120244
cpmd_chip,timed_endpoints,120464
cpmd_chip,wire_length_um,4.35082e+06
