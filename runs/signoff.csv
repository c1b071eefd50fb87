name,figure,value
alghero_ec,bench_cycles_per_mb,297
alghero_ec,cell_area_um2,2.20534e+06
alghero_ec,core_area_um2,4.99958e+06
alghero_ec,die_area_um2,5.09813e+06
alghero_ec,excepted_endpoints,11230
alghero_ec,exceptions,20
alghero_ec,hold_slack_ns,0.109835
alghero_ec,max_delays_ns,26
alghero_ec,period_ns,6.666
alghero_ec,power_mw,143.747
alghero_ec,setup_slack_ns,0.360042
alghero_ec,synth_cells,92776
alghero_ec,timed_endpoints,93068
alghero_ec,wire_length_um,8.49949e+06
alghero_ec_eco,bench_cycles_per_mb,297
alghero_ec_eco,cell_area_um2,2.20538e+06
alghero_ec_eco,core_area_um2,4.99958e+06
alghero_ec_eco,die_area_um2,5.09813e+06
alghero_ec_eco,excepted_endpoints,11230
alghero_ec_eco,exceptions,20
alghero_ec_eco,hold_slack_ns,0.109832
alghero_ec_eco,max_delays_ns,26
alghero_ec_eco,period_ns,6.45
alghero_ec_eco,power_mw,148.48
alghero_ec_eco,setup_slack_ns,0.30917
alghero_ec_eco,synth_cells,92776
alghero_ec_eco,timed_endpoints,93068
alghero_ec_eco,wire_length_um,8.49958e+06
