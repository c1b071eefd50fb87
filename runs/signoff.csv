name,figure,value
alghero_ec,bench_cycles_per_mb,201
alghero_ec,cell_area_um2,2.94396e+06
alghero_ec,core_area_um2,5.93902e+06
alghero_ec,die_area_um2,6.04639e+06
alghero_ec,excepted_endpoints,8130
alghero_ec,exceptions,20
alghero_ec,hold_slack_ns,0.089624
alghero_ec,max_delays_ns,26
alghero_ec,period_ns,6.666
alghero_ec,power_mw,206.42
alghero_ec,setup_slack_ns,0.282264
alghero_ec,synth_cells,150069
alghero_ec,timed_endpoints,107812
alghero_ec,wire_length_um,1.08447e+07
