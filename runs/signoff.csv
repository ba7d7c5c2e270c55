name,figure,value
marne,bench_acq_interval_cycles,128
marne,cell_area_um2,4555.35
marne,core_area_um2,79867.6
marne,die_area_um2,79867.6
marne,excepted_endpoints,388
marne,exceptions,17
marne,hold_slack_ns,0.004996
marne,max_delays_ns,15.8333
marne,period_ns,0.833333
marne,power_mw,88.5606
marne,setup_slack_ns,0.220706
marne,synth_cells,23100
marne,timed_endpoints,36286
marne,wire_length_um,565493
marne_eco,bench_acq_interval_cycles,128
marne_eco,cell_area_um2,4909.06
marne_eco,core_area_um2,79867.6
marne_eco,die_area_um2,79867.6
marne_eco,excepted_endpoints,388
marne_eco,exceptions,17
marne_eco,hold_slack_ns,0.001287
marne_eco,max_delays_ns,15.8333
marne_eco,period_ns,0.833333
marne_eco,power_mw,88.671
marne_eco,setup_slack_ns,0.217511
marne_eco,synth_cells,23105
marne_eco,timed_endpoints,36281
marne_eco,wire_length_um,619188
marne_g1400,bench_acq_interval_cycles,128
marne_g1400,cell_area_um2,4723
marne_g1400,core_area_um2,79867.6
marne_g1400,die_area_um2,79867.6
marne_g1400,excepted_endpoints,388
marne_g1400,exceptions,17
marne_g1400,hold_slack_ns,0.005323
marne_g1400,max_delays_ns,15
marne_g1400,period_ns,0.714286
marne_g1400,power_mw,103.555
marne_g1400,setup_slack_ns,0.06401
marne_g1400,synth_cells,23214
marne_g1400,timed_endpoints,36286
marne_g1400,wire_length_um,543068
marne_g1400_eco,bench_acq_interval_cycles,128
marne_g1400_eco,cell_area_um2,4991.11
marne_g1400_eco,core_area_um2,79867.6
marne_g1400_eco,die_area_um2,79867.6
marne_g1400_eco,excepted_endpoints,388
marne_g1400_eco,exceptions,17
marne_g1400_eco,hold_slack_ns,0.004415
marne_g1400_eco,max_delays_ns,15
marne_g1400_eco,period_ns,0.714286
marne_g1400_eco,power_mw,103.632
marne_g1400_eco,setup_slack_ns,0.069533
marne_g1400_eco,synth_cells,23237
marne_g1400_eco,timed_endpoints,36281
marne_g1400_eco,wire_length_um,564476
marne_lane,cell_area_um2,2849.84
marne_lane,core_area_um2,4855.14
marne_lane,die_area_um2,5163.65
marne_lane,excepted_endpoints,8
marne_lane,exceptions,3
marne_lane,hold_slack_ns,0.003298
marne_lane,period_ns,0.833333
marne_lane,power_mw,3.57534
marne_lane,setup_slack_ns,0.043746
marne_lane,synth_cells,15772
marne_lane,timed_endpoints,18383
marne_lane,wire_length_um,90785.8
marne_lane_g1400,cell_area_um2,2916.35
marne_lane_g1400,core_area_um2,4855.14
marne_lane_g1400,die_area_um2,5163.65
marne_lane_g1400,excepted_endpoints,8
marne_lane_g1400,exceptions,3
marne_lane_g1400,hold_slack_ns,0.00348
marne_lane_g1400,period_ns,0.714286
marne_lane_g1400,power_mw,4.21594
marne_lane_g1400,setup_slack_ns,0.025035
marne_lane_g1400,synth_cells,16381
marne_lane_g1400,timed_endpoints,18383
marne_lane_g1400,wire_length_um,96130.4
