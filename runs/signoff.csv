name,figure,value
galeras_tsw,bench_decision_cycles,92.95
galeras_tsw,cell_area_um2,1.41696e+06
galeras_tsw,core_area_um2,7.28332e+06
galeras_tsw,die_area_um2,7.51652e+06
galeras_tsw,excepted_endpoints,3282
galeras_tsw,exceptions,13
galeras_tsw,hold_slack_ns,-0.055643
galeras_tsw,max_delays_ns,52
galeras_tsw,period_ns,12
galeras_tsw,power_mw,156.2
galeras_tsw,setup_slack_ns,-4.07282
galeras_tsw,synth_cells,111478
galeras_tsw,timed_endpoints,109499
galeras_tsw,wire_length_um,1.09742e+07
