name,figure,value
galeras_tsw,bench_decision_cycles,92.95
galeras_tsw,cell_area_um2,1.35498e+06
galeras_tsw,core_area_um2,7.23321e+06
galeras_tsw,die_area_um2,7.46563e+06
galeras_tsw,excepted_endpoints,3056
galeras_tsw,exceptions,13
galeras_tsw,hold_slack_ns,-0.000822
galeras_tsw,max_delays_ns,52
galeras_tsw,period_ns,12
galeras_tsw,power_mw,169.351
galeras_tsw,setup_slack_ns,-6.65307
galeras_tsw,synth_cells,104313
galeras_tsw,timed_endpoints,108592
galeras_tsw,wire_length_um,1.28514e+07
