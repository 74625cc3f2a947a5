name,figure,value
ort-mbist,bench_cpl_latency,6
ort-mbist,bench_cycles,18594
ort-mbist,bench_flood_end_ns,4224.38
ort-mbist,bench_flood_start_ns,724.375
ort-mbist,bench_insert_rate,0.9979
ort-mbist,bench_insert_wait_max,167
ort-mbist,bench_match_rate,0.9979
ort-mbist,bench_mbist_march_end_ns,13413.1
ort-mbist,bench_mbist_march_start_ns,10209.4
ort-mbist,bench_scan_wait_max,34
ort-mbist,bench_slot_race_inserts,105
ort-mbist,bench_slot_race_lookups,139
ort-mbist,bench_slot_race_offsets,21
ort-mbist,bench_stream_match_rate,0.9286
ort-mbist,cell_area_um2,8861.43
ort-mbist,core_area_um2,33003.2
ort-mbist,die_area_um2,34637
ort-mbist,excepted_endpoints,4172
ort-mbist,exceptions,22
ort-mbist,hold_slack_ns,0.017899
ort-mbist,max_delays_ns,1.25
ort-mbist,period_ns,1.25
ort-mbist,power_mw,83.0887
ort-mbist,setup_slack_ns,0.112395
ort-mbist,synth_cells,52888
ort-mbist,timed_endpoints,80264
ort-mbist,wire_length_um,630369
ort-workload,bench_cpl_latency,6
ort-workload,bench_cycles,4327
ort-workload,bench_flood_end_ns,4224.38
ort-workload,bench_flood_start_ns,724.375
ort-workload,bench_insert_rate,0.9979
ort-workload,bench_insert_wait_max,167
ort-workload,bench_match_rate,0.9979
ort-workload,bench_mbist_march_end_ns,13413.1
ort-workload,bench_mbist_march_start_ns,10209.4
ort-workload,bench_scan_wait_max,34
ort-workload,bench_slot_race_inserts,105
ort-workload,bench_slot_race_lookups,139
ort-workload,bench_slot_race_offsets,21
ort-workload,bench_stream_match_rate,0.9286
ort-workload,cell_area_um2,8861.43
ort-workload,core_area_um2,33003.2
ort-workload,die_area_um2,34637
ort-workload,excepted_endpoints,4172
ort-workload,exceptions,22
ort-workload,hold_slack_ns,0.017899
ort-workload,max_delays_ns,1.25
ort-workload,period_ns,1.25
ort-workload,power_mw,62.6096
ort-workload,setup_slack_ns,0.112395
ort-workload,synth_cells,52888
ort-workload,timed_endpoints,80264
ort-workload,wire_length_um,630369
