name,figure,value
vsu,bench_cycles,11121
vsu,bench_lanes,2
vsu,bench_results_per_cycle,1.96
vsu,cell_area_um2,12972.6
vsu,core_area_um2,53166.8
vsu,die_area_um2,54414.9
vsu,excepted_endpoints,1160
vsu,exceptions,11
vsu,hold_slack_ns,0.008069
vsu,lane_efficiency,0.98
vsu,max_delays_ns,1
vsu,period_ns,1
vsu,power_mw,114.524
vsu,setup_slack_ns,0.022429
vsu,synth_cells,67081
vsu,timed_endpoints,70098
vsu,wire_length_um,674815
vsu_eco,bench_cycles,11149
vsu_eco,bench_lanes,2
vsu_eco,bench_results_per_cycle,1.955
vsu_eco,cell_area_um2,12210.2
vsu_eco,core_area_um2,53166.8
vsu_eco,die_area_um2,54414.9
vsu_eco,excepted_endpoints,1148
vsu_eco,exceptions,10
vsu_eco,hold_slack_ns,0.008596
vsu_eco,lane_efficiency,0.9775
vsu_eco,max_delays_ns,1
vsu_eco,period_ns,1
vsu_eco,power_mw,124.038
vsu_eco,setup_slack_ns,0.007035
vsu_eco,synth_cells,66650
vsu_eco,timed_endpoints,69868
vsu_eco,wire_length_um,650069
vsu_x4,bench_cycles,5754
vsu_x4,bench_lanes,4
vsu_x4,bench_results_per_cycle,3.788
vsu_x4,cell_area_um2,14439.2
vsu_x4,core_area_um2,57238.9
vsu_x4,die_area_um2,58533.8
vsu_x4,excepted_endpoints,1160
vsu_x4,exceptions,11
vsu_x4,hold_slack_ns,0.008637
vsu_x4,lane_efficiency,0.947
vsu_x4,max_delays_ns,1
vsu_x4,period_ns,1
vsu_x4,power_mw,124.616
vsu_x4,setup_slack_ns,0.018453
vsu_x4,synth_cells,77824
vsu_x4,timed_endpoints,75506
vsu_x4,wire_length_um,772556
