name,figure,value
alghero_ec,bench_cycles_per_mb,297
alghero_ec,cell_area_um2,2.20827e+06
alghero_ec,core_area_um2,4.99958e+06
alghero_ec,die_area_um2,5.09813e+06
alghero_ec,excepted_endpoints,11216
alghero_ec,exceptions,20
alghero_ec,hold_slack_ns,0.081701
alghero_ec,max_delays_ns,26
alghero_ec,period_ns,6.666
alghero_ec,power_mw,145.382
alghero_ec,setup_slack_ns,0.380596
alghero_ec,synth_cells,92728
alghero_ec,timed_endpoints,93120
alghero_ec,wire_length_um,8.87909e+06
alghero_ec_eco,bench_cycles_per_mb,297
alghero_ec_eco,cell_area_um2,2.2083e+06
alghero_ec_eco,core_area_um2,4.99958e+06
alghero_ec_eco,die_area_um2,5.09813e+06
alghero_ec_eco,excepted_endpoints,11216
alghero_ec_eco,exceptions,20
alghero_ec_eco,hold_slack_ns,0.081702
alghero_ec_eco,max_delays_ns,26
alghero_ec_eco,period_ns,6.45
alghero_ec_eco,power_mw,150.169
alghero_ec_eco,setup_slack_ns,0.342069
alghero_ec_eco,synth_cells,92728
alghero_ec_eco,timed_endpoints,93120
alghero_ec_eco,wire_length_um,8.87856e+06
