name,figure,value
pce_engine,bench_idle_end_ns,1932.24
pce_engine,bench_idle_start_ns,154.242
pce_engine,bench_lanes,4
pce_engine,bench_macs_per_cycle,128
pce_engine,bench_macs_per_cycle_g64,128
pce_engine,bench_workload_end_ns,7694.74
pce_engine,bench_workload_start_ns,2232.72
pce_engine,cell_area_um2,8982.39
pce_engine,core_area_um2,21681.9
pce_engine,die_area_um2,55809.8
pce_engine,excepted_endpoints,194
pce_engine,exceptions,10
pce_engine,hold_slack_ns,0.007511
pce_engine,macs_per_cycle_per_lane,32
pce_engine,max_delays_ns,15.889
pce_engine,period_ns,0.889
pce_engine,power_mw,191.299
pce_engine,setup_slack_ns,0.016636
pce_engine,synth_cells,27440
pce_engine,timed_endpoints,60576
pce_engine,wire_length_um,565592
pce_tile,bench_idle_end_ns,1932.24
pce_tile,bench_idle_start_ns,154.242
pce_tile,bench_lanes,4
pce_tile,bench_macs_per_cycle,128
pce_tile,bench_macs_per_cycle_g64,128
pce_tile,bench_workload_end_ns,7694.74
pce_tile,bench_workload_start_ns,2232.72
pce_tile,cell_area_um2,1871.82
pce_tile,core_area_um2,3163.93
pce_tile,die_area_um2,3427.64
pce_tile,excepted_endpoints,0
pce_tile,exceptions,2
pce_tile,hold_slack_ns,0.009327
pce_tile,period_ns,0.889
pce_tile,power_mw,4.5512
pce_tile,setup_slack_ns,0.053265
pce_tile,synth_cells,8443
pce_tile,timed_endpoints,10544
pce_tile,wire_length_um,78057.1
