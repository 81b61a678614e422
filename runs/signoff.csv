name,figure,value
galeras_tsw,bench_decision_cycles,92.95
galeras_tsw,cell_area_um2,1.43083e+06
galeras_tsw,core_area_um2,7.28332e+06
galeras_tsw,die_area_um2,7.51652e+06
galeras_tsw,excepted_endpoints,3252
galeras_tsw,exceptions,13
galeras_tsw,hold_slack_ns,-0.038415
galeras_tsw,max_delays_ns,52
galeras_tsw,period_ns,12
galeras_tsw,power_mw,156.81
galeras_tsw,setup_slack_ns,-3.26331
galeras_tsw,synth_cells,111502
galeras_tsw,timed_endpoints,109520
galeras_tsw,wire_length_um,1.14379e+07
