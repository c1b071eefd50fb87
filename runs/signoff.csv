name,figure,value
alghero_ec,bench_cycles_per_mb,297
alghero_ec,cell_area_um2,2.27866e+06
alghero_ec,core_area_um2,4.99958e+06
alghero_ec,die_area_um2,5.09813e+06
alghero_ec,excepted_endpoints,11216
alghero_ec,exceptions,20
alghero_ec,hold_slack_ns,0.108752
alghero_ec,max_delays_ns,26
alghero_ec,period_ns,6.666
alghero_ec,power_mw,197.455
alghero_ec,setup_slack_ns,0.329842
alghero_ec,synth_cells,113146
alghero_ec,timed_endpoints,88308
alghero_ec,wire_length_um,9.03617e+06
alghero_ec_eco,bench_cycles_per_mb,297
alghero_ec_eco,cell_area_um2,2.27867e+06
alghero_ec_eco,core_area_um2,4.99958e+06
alghero_ec_eco,die_area_um2,5.09813e+06
alghero_ec_eco,excepted_endpoints,11216
alghero_ec_eco,exceptions,20
alghero_ec_eco,hold_slack_ns,0.108752
alghero_ec_eco,max_delays_ns,26
alghero_ec_eco,period_ns,6.45
alghero_ec_eco,power_mw,203.99
alghero_ec_eco,setup_slack_ns,0.205687
alghero_ec_eco,synth_cells,113146
alghero_ec_eco,timed_endpoints,88308
alghero_ec_eco,wire_length_um,9.03618e+06
