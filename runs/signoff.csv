name,figure,value
lsa,bench_lost_markers,0
lsa,bench_marker_interval_cycles,32
lsa,bench_rx_to_result_cycles,9
lsa,bench_traffic_end_ns,7809
lsa,bench_traffic_start_ns,386
lsa,cell_area_um2,13419.5
lsa,core_area_um2,57943.1
lsa,die_area_um2,59009.1
lsa,excepted_endpoints,448
lsa,exceptions,23
lsa,hold_slack_ns,0.005413
lsa,max_delays_ns,10.882
lsa,period_ns,0.941
lsa,power_mw,129.729
lsa,setup_slack_ns,0
lsa,synth_cells,71071
lsa,timed_endpoints,197275
lsa,wire_length_um,685728
lsa16,bench_lost_markers,0
lsa16,bench_marker_interval_cycles,32
lsa16,bench_rx_to_result_cycles,9
lsa16,bench_traffic_end_ns,7809
lsa16,bench_traffic_start_ns,386
lsa16,cell_area_um2,15607.7
lsa16,core_area_um2,60675.7
lsa16,die_area_um2,61766.4
lsa16,excepted_endpoints,452
lsa16,exceptions,23
lsa16,hold_slack_ns,0.00755
lsa16,max_delays_ns,10.882
lsa16,period_ns,0.941
lsa16,power_mw,133.052
lsa16,setup_slack_ns,0
lsa16,synth_cells,79475
lsa16,timed_endpoints,228057
lsa16,wire_length_um,734335
