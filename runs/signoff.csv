name,figure,value
mce,bench_idle_end_ns,23025.5
mce,bench_idle_start_ns,20525.5
mce,bench_lanes,4
mce,bench_latency_cycles,40
mce,bench_load_end_ns,19954.3
mce,bench_load_start_ns,12162.4
mce,bench_vis_cycles,16
mce,cell_area_um2,12739.8
mce,core_area_um2,26019.7
mce,die_area_um2,46144.2
mce,excepted_endpoints,330
mce,exceptions,16
mce,hold_slack_ns,0.008966
mce,max_delays_ns,1.5
mce,period_ns,1
mce,power_mw,85.9309
mce,setup_slack_ns,0.071201
mce,synth_cells,68128
mce,timed_endpoints,66345
mce,wire_length_um,614775
mce_1200,bench_idle_end_ns,21540.3
mce_1200,bench_idle_start_ns,19040.3
mce_1200,bench_lanes,4
mce_1200,bench_latency_cycles,40
mce_1200,bench_load_end_ns,18573.7
mce_1200,bench_load_start_ns,12083
mce_1200,bench_vis_cycles,16
mce_1200,cell_area_um2,12739.8
mce_1200,core_area_um2,26019.7
mce_1200,die_area_um2,46144.2
mce_1200,excepted_endpoints,330
mce_1200,exceptions,16
mce_1200,hold_slack_ns,0.008966
mce_1200,max_delays_ns,1.333
mce_1200,period_ns,0.833
mce_1200,power_mw,97.9999
mce_1200,setup_slack_ns,0.007099
mce_1200,synth_cells,68128
mce_1200,timed_endpoints,66345
mce_1200,wire_length_um,614775
mce_1200_eco,bench_idle_end_ns,21540.3
mce_1200_eco,bench_idle_start_ns,19040.3
mce_1200_eco,bench_lanes,4
mce_1200_eco,bench_latency_cycles,40
mce_1200_eco,bench_load_end_ns,18573.7
mce_1200_eco,bench_load_start_ns,12083
mce_1200_eco,bench_vis_cycles,16
mce_1200_eco,cell_area_um2,12739.8
mce_1200_eco,core_area_um2,26019.7
mce_1200_eco,die_area_um2,46144.2
mce_1200_eco,excepted_endpoints,330
mce_1200_eco,exceptions,16
mce_1200_eco,hold_slack_ns,0.007918
mce_1200_eco,max_delays_ns,1.333
mce_1200_eco,period_ns,0.833
mce_1200_eco,power_mw,98.0003
mce_1200_eco,setup_slack_ns,0.01114
mce_1200_eco,synth_cells,68031
mce_1200_eco,timed_endpoints,66349
mce_1200_eco,wire_length_um,614997
mce_eco,bench_idle_end_ns,23025.5
mce_eco,bench_idle_start_ns,20525.5
mce_eco,bench_lanes,4
mce_eco,bench_latency_cycles,40
mce_eco,bench_load_end_ns,19954.3
mce_eco,bench_load_start_ns,12162.4
mce_eco,bench_vis_cycles,16
mce_eco,cell_area_um2,12739.8
mce_eco,core_area_um2,26019.7
mce_eco,die_area_um2,46144.2
mce_eco,excepted_endpoints,330
mce_eco,exceptions,16
mce_eco,hold_slack_ns,0.007918
mce_eco,max_delays_ns,1.5
mce_eco,period_ns,1
mce_eco,power_mw,85.9313
mce_eco,setup_slack_ns,0.074988
mce_eco,synth_cells,68031
mce_eco,timed_endpoints,66349
mce_eco,wire_length_um,614997
