name,figure,value
mersin_srt,bench_records_per_kcycle,640
mersin_srt,cell_area_um2,11777
mersin_srt,core_area_um2,122138
mersin_srt,die_area_um2,123341
mersin_srt,excepted_endpoints,30
mersin_srt,exceptions,6
mersin_srt,hold_slack_ns,0.018047
mersin_srt,max_delays_ns,2.25
mersin_srt,period_ns,1.25
mersin_srt,power_mw,128.912
mersin_srt,setup_slack_ns,0.110963
mersin_srt,synth_cells,54223
mersin_srt,timed_endpoints,108200
mersin_srt,top_cell_power_mw,34.6305
mersin_srt,wire_length_um,970447
mersin_srt_900,bench_records_per_kcycle,640
mersin_srt_900,cell_area_um2,11777
mersin_srt_900,core_area_um2,122138
mersin_srt_900,die_area_um2,123341
mersin_srt_900,excepted_endpoints,30
mersin_srt_900,exceptions,6
mersin_srt_900,hold_slack_ns,0.018047
mersin_srt_900,max_delays_ns,2.111
mersin_srt_900,period_ns,1.111
mersin_srt_900,power_mw,144.348
mersin_srt_900,setup_slack_ns,0.043945
mersin_srt_900,synth_cells,54223
mersin_srt_900,timed_endpoints,108200
mersin_srt_900,top_cell_power_mw,38.424
mersin_srt_900,wire_length_um,970447
mersin_srt_eco,bench_records_per_kcycle,640
mersin_srt_eco,cell_area_um2,12219.7
mersin_srt_eco,core_area_um2,122138
mersin_srt_eco,die_area_um2,123341
mersin_srt_eco,excepted_endpoints,30
mersin_srt_eco,exceptions,6
mersin_srt_eco,hold_slack_ns,0.017534
mersin_srt_eco,max_delays_ns,2.25
mersin_srt_eco,period_ns,1.25
mersin_srt_eco,power_mw,140.352
mersin_srt_eco,setup_slack_ns,0.173939
mersin_srt_eco,synth_cells,70193
mersin_srt_eco,timed_endpoints,108723
mersin_srt_eco,wire_length_um,1.0186e+06
mersin_srt_eco_900,bench_records_per_kcycle,640
mersin_srt_eco_900,cell_area_um2,12219.7
mersin_srt_eco_900,core_area_um2,122138
mersin_srt_eco_900,die_area_um2,123341
mersin_srt_eco_900,excepted_endpoints,30
mersin_srt_eco_900,exceptions,6
mersin_srt_eco_900,hold_slack_ns,0.017534
mersin_srt_eco_900,max_delays_ns,2.111
mersin_srt_eco_900,period_ns,1.111
mersin_srt_eco_900,power_mw,157.195
mersin_srt_eco_900,setup_slack_ns,0.038211
mersin_srt_eco_900,synth_cells,70193
mersin_srt_eco_900,timed_endpoints,108723
mersin_srt_eco_900,wire_length_um,1.0186e+06
srt_tile,bench_records_per_kcycle,640
srt_tile,cell_area_um2,3665.51
srt_tile,core_area_um2,5983.87
srt_tile,die_area_um2,6063.41
srt_tile,excepted_endpoints,0
srt_tile,exceptions,1
srt_tile,hold_slack_ns,0.013675
srt_tile,period_ns,1.25
srt_tile,power_mw,2.5317
srt_tile,setup_slack_ns,0.161809
srt_tile,synth_cells,18502
srt_tile,timed_endpoints,20986
srt_tile,wire_length_um,140714
srt_tile_900,bench_records_per_kcycle,640
srt_tile_900,cell_area_um2,3665.51
srt_tile_900,core_area_um2,5983.87
srt_tile_900,die_area_um2,6063.41
srt_tile_900,excepted_endpoints,0
srt_tile_900,exceptions,1
srt_tile_900,hold_slack_ns,0.013675
srt_tile_900,period_ns,1.111
srt_tile_900,power_mw,2.84394
srt_tile_900,setup_slack_ns,0.022809
srt_tile_900,synth_cells,18502
srt_tile_900,timed_endpoints,20986
srt_tile_900,wire_length_um,140714
