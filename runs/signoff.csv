name,figure,value
lsa,bench_drain_jump1_entries,3000
lsa,bench_drain_jump1_last_drop_cycles,3072
lsa,bench_drain_jump2_entries,2041
lsa,bench_drain_jump2_last_drop_cycles,0
lsa,bench_drain_jump3_entries,1011
lsa,bench_drain_jump3_last_drop_cycles,0
lsa,bench_drain_jump4_entries,0
lsa,bench_drain_jump4_last_drop_cycles,0
lsa,bench_drain_jump5_entries,3000
lsa,bench_drain_jump5_last_drop_cycles,3997
lsa,bench_drain_jump6_entries,2317
lsa,bench_drain_jump6_last_drop_cycles,0
lsa,bench_drain_jump7_entries,1575
lsa,bench_drain_jump7_last_drop_cycles,0
lsa,bench_drain_jump8_entries,833
lsa,bench_drain_jump8_last_drop_cycles,0
lsa,bench_lost_markers,0
lsa,bench_marker_interval_cycles,32
lsa,bench_rx_to_result_cycles,9
lsa,bench_traffic_end_ns,7809
lsa,bench_traffic_start_ns,386
lsa,cell_area_um2,13706.5
lsa,core_area_um2,57943.1
lsa,die_area_um2,59009.1
lsa,excepted_endpoints,456
lsa,exceptions,25
lsa,hold_slack_ns,0.007122
lsa,max_delays_ns,10.882
lsa,period_ns,0.941
lsa,power_mw,130.22
lsa,setup_slack_ns,0
lsa,synth_cells,72493
lsa,timed_endpoints,199067
lsa,wire_length_um,708974
lsa16,bench_drain_jump1_entries,4000
lsa16,bench_drain_jump1_last_drop_cycles,4070
lsa16,bench_drain_jump2_entries,3041
lsa16,bench_drain_jump2_last_drop_cycles,0
lsa16,bench_drain_jump3_entries,2011
lsa16,bench_drain_jump3_last_drop_cycles,0
lsa16,bench_drain_jump4_entries,981
lsa16,bench_drain_jump4_last_drop_cycles,0
lsa16,bench_drain_jump5_entries,4000
lsa16,bench_drain_jump5_last_drop_cycles,5314
lsa16,bench_drain_jump6_entries,3409
lsa16,bench_drain_jump6_last_drop_cycles,0
lsa16,bench_drain_jump7_entries,2763
lsa16,bench_drain_jump7_last_drop_cycles,0
lsa16,bench_drain_jump8_entries,2117
lsa16,bench_drain_jump8_last_drop_cycles,0
lsa16,bench_lost_markers,0
lsa16,bench_marker_interval_cycles,32
lsa16,bench_rx_to_result_cycles,9
lsa16,bench_traffic_end_ns,7809
lsa16,bench_traffic_start_ns,386
lsa16,cell_area_um2,16088.6
lsa16,core_area_um2,60675.7
lsa16,die_area_um2,61766.4
lsa16,excepted_endpoints,460
lsa16,exceptions,25
lsa16,hold_slack_ns,0.007092
lsa16,max_delays_ns,10.882
lsa16,period_ns,0.941
lsa16,power_mw,133.483
lsa16,setup_slack_ns,-0.009335
lsa16,synth_cells,80958
lsa16,timed_endpoints,229849
lsa16,wire_length_um,761879
