name,figure,value
mersin_srt,bench_records_per_kcycle,640
mersin_srt,cell_area_um2,12149.6
mersin_srt,core_area_um2,122138
mersin_srt,die_area_um2,123341
mersin_srt,excepted_endpoints,30
mersin_srt,exceptions,6
mersin_srt,hold_slack_ns,0.016401
mersin_srt,max_delays_ns,2.25
mersin_srt,period_ns,1.25
mersin_srt,power_mw,140.665
mersin_srt,setup_slack_ns,0.144645
mersin_srt,synth_cells,70195
mersin_srt,timed_endpoints,108723
mersin_srt,wire_length_um,1.06479e+06
mersin_srt_900,bench_records_per_kcycle,640
mersin_srt_900,cell_area_um2,12149.6
mersin_srt_900,core_area_um2,122138
mersin_srt_900,die_area_um2,123341
mersin_srt_900,excepted_endpoints,30
mersin_srt_900,exceptions,6
mersin_srt_900,hold_slack_ns,0.016401
mersin_srt_900,max_delays_ns,2.111
mersin_srt_900,period_ns,1.111
mersin_srt_900,power_mw,157.466
mersin_srt_900,setup_slack_ns,0.052072
mersin_srt_900,synth_cells,70195
mersin_srt_900,timed_endpoints,108723
mersin_srt_900,wire_length_um,1.06479e+06
srt_tile,bench_records_per_kcycle,640
srt_tile,cell_area_um2,3670.33
srt_tile,core_area_um2,5983.87
srt_tile,die_area_um2,6063.41
srt_tile,excepted_endpoints,0
srt_tile,exceptions,1
srt_tile,hold_slack_ns,0.014031
srt_tile,period_ns,1.25
srt_tile,power_mw,2.43675
srt_tile,setup_slack_ns,0.17043
srt_tile,synth_cells,18502
srt_tile,timed_endpoints,20986
srt_tile,wire_length_um,141345
srt_tile_900,bench_records_per_kcycle,640
srt_tile_900,cell_area_um2,3670.33
srt_tile_900,core_area_um2,5983.87
srt_tile_900,die_area_um2,6063.41
srt_tile_900,excepted_endpoints,0
srt_tile_900,exceptions,1
srt_tile_900,hold_slack_ns,0.014031
srt_tile_900,period_ns,1.111
srt_tile_900,power_mw,2.73731
srt_tile_900,setup_slack_ns,0.03143
srt_tile_900,synth_cells,18502
srt_tile_900,timed_endpoints,20986
srt_tile_900,wire_length_um,141345
