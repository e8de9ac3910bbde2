name,figure,value
pce_engine,bench_idle_end_ns,1932.24
pce_engine,bench_idle_start_ns,154.242
pce_engine,bench_lanes,4
pce_engine,bench_macs_per_cycle,128
pce_engine,bench_macs_per_cycle_g64,128
pce_engine,bench_macs_per_cycle_unequal,124.235
pce_engine,bench_workload_end_ns,7694.74
pce_engine,bench_workload_start_ns,2232.72
pce_engine,cell_area_um2,8561.67
pce_engine,core_area_um2,21681.9
pce_engine,die_area_um2,55809.8
pce_engine,excepted_endpoints,194
pce_engine,exceptions,10
pce_engine,hold_slack_ns,0.006048
pce_engine,macs_per_cycle_per_lane,32
pce_engine,max_delays_ns,15.889
pce_engine,period_ns,0.889
pce_engine,power_mw,189.837
pce_engine,setup_slack_ns,0.028167
pce_engine,synth_cells,27458
pce_engine,timed_endpoints,60576
pce_engine,wire_length_um,545775
pce_engine_1250,bench_idle_end_ns,1754
pce_engine_1250,bench_idle_start_ns,154
pce_engine_1250,bench_lanes,4
pce_engine_1250,bench_macs_per_cycle,128
pce_engine_1250,bench_macs_per_cycle_g64,128
pce_engine_1250,bench_macs_per_cycle_unequal,128
pce_engine_1250,bench_workload_end_ns,6932.4
pce_engine_1250,bench_workload_start_ns,2017.2
pce_engine_1250,cell_area_um2,9130.97
pce_engine_1250,core_area_um2,21681.9
pce_engine_1250,die_area_um2,55809.8
pce_engine_1250,excepted_endpoints,194
pce_engine_1250,exceptions,10
pce_engine_1250,hold_slack_ns,0.006435
pce_engine_1250,macs_per_cycle_per_lane,32
pce_engine_1250,max_delays_ns,15.8
pce_engine_1250,period_ns,0.8
pce_engine_1250,power_mw,213.24
pce_engine_1250,setup_slack_ns,0.009919
pce_engine_1250,synth_cells,29458
pce_engine_1250,timed_endpoints,62878
pce_engine_1250,wire_length_um,609283
pce_engine_1250_1_6,bench_idle_end_ns,1754
pce_engine_1250_1_6,bench_idle_start_ns,154
pce_engine_1250_1_6,bench_lanes,4
pce_engine_1250_1_6,bench_macs_per_cycle,128
pce_engine_1250_1_6,bench_macs_per_cycle_g64,128
pce_engine_1250_1_6,bench_macs_per_cycle_unequal,128
pce_engine_1250_1_6,bench_workload_end_ns,6932.4
pce_engine_1250_1_6,bench_workload_start_ns,2017.2
pce_engine_1250_1_6,cell_area_um2,9269.32
pce_engine_1250_1_6,core_area_um2,21681.9
pce_engine_1250_1_6,die_area_um2,55809.8
pce_engine_1250_1_6,excepted_endpoints,194
pce_engine_1250_1_6,exceptions,10
pce_engine_1250_1_6,hold_slack_ns,0.007025
pce_engine_1250_1_6,macs_per_cycle_per_lane,32
pce_engine_1250_1_6,max_delays_ns,15.8
pce_engine_1250_1_6,period_ns,0.8
pce_engine_1250_1_6,power_mw,209.725
pce_engine_1250_1_6,setup_slack_ns,0.020861
pce_engine_1250_1_6,synth_cells,29342
pce_engine_1250_1_6,timed_endpoints,62926
pce_engine_1250_1_6,wire_length_um,615164
pce_engine_1250_1_8,bench_idle_end_ns,1754
pce_engine_1250_1_8,bench_idle_start_ns,154
pce_engine_1250_1_8,bench_lanes,4
pce_engine_1250_1_8,bench_macs_per_cycle,128
pce_engine_1250_1_8,bench_macs_per_cycle_g64,128
pce_engine_1250_1_8,bench_macs_per_cycle_unequal,128
pce_engine_1250_1_8,bench_workload_end_ns,6932.4
pce_engine_1250_1_8,bench_workload_start_ns,2017.2
pce_engine_1250_1_8,cell_area_um2,9270.43
pce_engine_1250_1_8,core_area_um2,21681.9
pce_engine_1250_1_8,die_area_um2,55809.8
pce_engine_1250_1_8,excepted_endpoints,194
pce_engine_1250_1_8,exceptions,10
pce_engine_1250_1_8,hold_slack_ns,0.007025
pce_engine_1250_1_8,macs_per_cycle_per_lane,32
pce_engine_1250_1_8,max_delays_ns,15.8
pce_engine_1250_1_8,period_ns,0.8
pce_engine_1250_1_8,power_mw,209.725
pce_engine_1250_1_8,setup_slack_ns,0.020861
pce_engine_1250_1_8,synth_cells,28543
pce_engine_1250_1_8,timed_endpoints,62930
pce_engine_1250_1_8,wire_length_um,615189
pce_engine_1_2,bench_idle_end_ns,1932.24
pce_engine_1_2,bench_idle_start_ns,154.242
pce_engine_1_2,bench_lanes,4
pce_engine_1_2,bench_macs_per_cycle,128
pce_engine_1_2,bench_macs_per_cycle_g64,128
pce_engine_1_2,bench_macs_per_cycle_unequal,128
pce_engine_1_2,bench_workload_end_ns,7684.96
pce_engine_1_2,bench_workload_start_ns,2222.95
pce_engine_1_2,cell_area_um2,8794.17
pce_engine_1_2,core_area_um2,21681.9
pce_engine_1_2,die_area_um2,55809.8
pce_engine_1_2,excepted_endpoints,194
pce_engine_1_2,exceptions,10
pce_engine_1_2,hold_slack_ns,0.006837
pce_engine_1_2,macs_per_cycle_per_lane,32
pce_engine_1_2,max_delays_ns,15.889
pce_engine_1_2,period_ns,0.889
pce_engine_1_2,power_mw,190.112
pce_engine_1_2,setup_slack_ns,0.029702
pce_engine_1_2,synth_cells,28469
pce_engine_1_2,timed_endpoints,62660
pce_engine_1_2,wire_length_um,576490
pce_engine_1_4,bench_idle_end_ns,1932.24
pce_engine_1_4,bench_idle_start_ns,154.242
pce_engine_1_4,bench_lanes,4
pce_engine_1_4,bench_macs_per_cycle,128
pce_engine_1_4,bench_macs_per_cycle_g64,128
pce_engine_1_4,bench_macs_per_cycle_unequal,128
pce_engine_1_4,bench_workload_end_ns,7684.96
pce_engine_1_4,bench_workload_start_ns,2222.95
pce_engine_1_4,cell_area_um2,8812.27
pce_engine_1_4,core_area_um2,21681.9
pce_engine_1_4,die_area_um2,55809.8
pce_engine_1_4,excepted_endpoints,194
pce_engine_1_4,exceptions,10
pce_engine_1_4,hold_slack_ns,0.002769
pce_engine_1_4,macs_per_cycle_per_lane,32
pce_engine_1_4,max_delays_ns,15.889
pce_engine_1_4,period_ns,0.889
pce_engine_1_4,power_mw,186.312
pce_engine_1_4,setup_slack_ns,0.033749
pce_engine_1_4,synth_cells,28252
pce_engine_1_4,timed_endpoints,62708
pce_engine_1_4,wire_length_um,578752
pce_engine_1_5,bench_idle_end_ns,1932.24
pce_engine_1_5,bench_idle_start_ns,154.242
pce_engine_1_5,bench_lanes,4
pce_engine_1_5,bench_macs_per_cycle,128
pce_engine_1_5,bench_macs_per_cycle_g64,128
pce_engine_1_5,bench_macs_per_cycle_unequal,128
pce_engine_1_5,bench_workload_end_ns,7684.96
pce_engine_1_5,bench_workload_start_ns,2222.95
pce_engine_1_5,cell_area_um2,8835.52
pce_engine_1_5,core_area_um2,21681.9
pce_engine_1_5,die_area_um2,55809.8
pce_engine_1_5,excepted_endpoints,194
pce_engine_1_5,exceptions,10
pce_engine_1_5,hold_slack_ns,0.008128
pce_engine_1_5,macs_per_cycle_per_lane,32
pce_engine_1_5,max_delays_ns,15.889
pce_engine_1_5,period_ns,0.889
pce_engine_1_5,power_mw,186.605
pce_engine_1_5,setup_slack_ns,0.028821
pce_engine_1_5,synth_cells,28252
pce_engine_1_5,timed_endpoints,62708
pce_engine_1_5,wire_length_um,579867
pce_engine_1_7,bench_idle_end_ns,1932.24
pce_engine_1_7,bench_idle_start_ns,154.242
pce_engine_1_7,bench_lanes,4
pce_engine_1_7,bench_macs_per_cycle,128
pce_engine_1_7,bench_macs_per_cycle_g64,128
pce_engine_1_7,bench_macs_per_cycle_unequal,128
pce_engine_1_7,bench_workload_end_ns,7684.96
pce_engine_1_7,bench_workload_start_ns,2222.95
pce_engine_1_7,cell_area_um2,8836.53
pce_engine_1_7,core_area_um2,21681.9
pce_engine_1_7,die_area_um2,55809.8
pce_engine_1_7,excepted_endpoints,194
pce_engine_1_7,exceptions,10
pce_engine_1_7,hold_slack_ns,0.008128
pce_engine_1_7,macs_per_cycle_per_lane,32
pce_engine_1_7,max_delays_ns,15.889
pce_engine_1_7,period_ns,0.889
pce_engine_1_7,power_mw,186.606
pce_engine_1_7,setup_slack_ns,0.028821
pce_engine_1_7,synth_cells,28267
pce_engine_1_7,timed_endpoints,62712
pce_engine_1_7,wire_length_um,579918
pce_engine_eco,bench_idle_end_ns,1932.24
pce_engine_eco,bench_idle_start_ns,154.242
pce_engine_eco,bench_lanes,4
pce_engine_eco,bench_macs_per_cycle,128
pce_engine_eco,bench_macs_per_cycle_g64,128
pce_engine_eco,bench_macs_per_cycle_unequal,128
pce_engine_eco,bench_workload_end_ns,7684.96
pce_engine_eco,bench_workload_start_ns,2222.95
pce_engine_eco,cell_area_um2,8868.21
pce_engine_eco,core_area_um2,21681.9
pce_engine_eco,die_area_um2,55809.8
pce_engine_eco,excepted_endpoints,194
pce_engine_eco,exceptions,10
pce_engine_eco,hold_slack_ns,0.004179
pce_engine_eco,macs_per_cycle_per_lane,32
pce_engine_eco,max_delays_ns,15.889
pce_engine_eco,period_ns,0.889
pce_engine_eco,power_mw,190.264
pce_engine_eco,setup_slack_ns,0.02498
pce_engine_eco,synth_cells,28469
pce_engine_eco,timed_endpoints,62660
pce_engine_eco,wire_length_um,576114
pce_tile,bench_idle_end_ns,1932.24
pce_tile,bench_idle_start_ns,154.242
pce_tile,bench_lanes,4
pce_tile,bench_macs_per_cycle,128
pce_tile,bench_macs_per_cycle_g64,128
pce_tile,bench_macs_per_cycle_unequal,124.235
pce_tile,bench_workload_end_ns,7694.74
pce_tile,bench_workload_start_ns,2232.72
pce_tile,cell_area_um2,1879.38
pce_tile,core_area_um2,3163.93
pce_tile,die_area_um2,3427.64
pce_tile,excepted_endpoints,0
pce_tile,exceptions,2
pce_tile,hold_slack_ns,0.009822
pce_tile,period_ns,0.889
pce_tile,power_mw,4.52959
pce_tile,setup_slack_ns,0.06701
pce_tile,synth_cells,8443
pce_tile,timed_endpoints,10544
pce_tile,wire_length_um,78513.3
pce_tile_1250,bench_idle_end_ns,1754
pce_tile_1250,bench_idle_start_ns,154
pce_tile_1250,bench_lanes,4
pce_tile_1250,bench_macs_per_cycle,128
pce_tile_1250,bench_macs_per_cycle_g64,128
pce_tile_1250,bench_macs_per_cycle_unequal,128
pce_tile_1250,bench_workload_end_ns,6932.4
pce_tile_1250,bench_workload_start_ns,2017.2
pce_tile_1250,cell_area_um2,1877.04
pce_tile_1250,core_area_um2,3163.93
pce_tile_1250,die_area_um2,3427.64
pce_tile_1250,excepted_endpoints,0
pce_tile_1250,exceptions,2
pce_tile_1250,hold_slack_ns,0.009859
pce_tile_1250,period_ns,0.8
pce_tile_1250,power_mw,5.07348
pce_tile_1250,setup_slack_ns,0.022739
pce_tile_1250,synth_cells,8462
pce_tile_1250,timed_endpoints,10544
pce_tile_1250,wire_length_um,76476.3
