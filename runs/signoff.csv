name,figure,value
mersin_srt,bench_records_per_kcycle,640
mersin_srt,cell_area_um2,12033.9
mersin_srt,core_area_um2,122138
mersin_srt,die_area_um2,123341
mersin_srt,excepted_endpoints,30
mersin_srt,exceptions,6
mersin_srt,hold_slack_ns,0.009261
mersin_srt,max_delays_ns,2.25
mersin_srt,period_ns,1.25
mersin_srt,power_mw,137.57
mersin_srt,setup_slack_ns,0.120073
mersin_srt,synth_cells,68715
mersin_srt,timed_endpoints,108723
mersin_srt,wire_length_um,1.02973e+06
srt_tile,bench_records_per_kcycle,640
srt_tile,cell_area_um2,3649.56
srt_tile,core_area_um2,5983.87
srt_tile,die_area_um2,6063.41
srt_tile,excepted_endpoints,0
srt_tile,exceptions,1
srt_tile,hold_slack_ns,0.012661
srt_tile,period_ns,1.25
srt_tile,power_mw,2.20995
srt_tile,setup_slack_ns,0.055297
srt_tile,synth_cells,18478
srt_tile,timed_endpoints,20986
srt_tile,wire_length_um,133636
