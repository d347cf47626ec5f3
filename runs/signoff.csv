name,figure,value
mce,bench_idle_end_ns,23025.5
mce,bench_idle_start_ns,20525.5
mce,bench_lanes,4
mce,bench_latency_cycles,40
mce,bench_load_end_ns,19954.3
mce,bench_load_start_ns,12162.4
mce,bench_vis_cycles,16
mce,cell_area_um2,12620.6
mce,core_area_um2,26019.7
mce,die_area_um2,46144.2
mce,excepted_endpoints,330
mce,exceptions,16
mce,hold_slack_ns,0.016141
mce,max_delays_ns,1.5
mce,period_ns,1
mce,power_mw,85.1271
mce,setup_slack_ns,0.034114
mce,synth_cells,65045
mce,timed_endpoints,66101
mce,wire_length_um,597254
