name,figure,value
srt_tile,bench_records_per_kcycle,640
srt_tile,cell_area_um2,3569.42
srt_tile,core_area_um2,5983.87
srt_tile,die_area_um2,6063.41
srt_tile,excepted_endpoints,0
srt_tile,exceptions,1
srt_tile,hold_slack_ns,0.009694
srt_tile,period_ns,1.25
srt_tile,power_mw,2.20131
srt_tile,setup_slack_ns,0.0522
srt_tile,synth_cells,18478
srt_tile,timed_endpoints,20986
srt_tile,wire_length_um,130604
