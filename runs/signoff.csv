name,figure,value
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
