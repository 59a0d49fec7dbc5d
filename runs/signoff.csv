name,figure,value
demod,bench_sample_msps,768
demod,cell_area_um2,13591.9
demod,core_area_um2,33516.1
demod,die_area_um2,35150.7
demod,excepted_endpoints,778
demod,exceptions,8
demod,hold_slack_ns,0.007732
demod,max_delays_ns,1
demod,period_ns,1
demod,power_mw,112.996
demod,setup_slack_ns,0.016845
demod,synth_cells,78313
demod,timed_endpoints,67838
demod,wire_length_um,462188
demod_r12,bench_sample_msps,768
demod_r12,cell_area_um2,13437.3
demod_r12,core_area_um2,33516.1
demod_r12,die_area_um2,35150.7
demod_r12,excepted_endpoints,778
demod_r12,exceptions,8
demod_r12,hold_slack_ns,0.00616
demod_r12,max_delays_ns,1
demod_r12,period_ns,1
demod_r12,power_mw,112.508
demod_r12,setup_slack_ns,0.022473
demod_r12,synth_cells,77186
demod_r12,timed_endpoints,67158
demod_r12,wire_length_um,455314
