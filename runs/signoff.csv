name,figure,value
pit_lane,bench_merged_power_from_ns,15047
pit_lane,bench_merged_power_to_ns,21733
pit_lane,bench_merged_sector_cycles,260
pit_lane,bench_merged_sector_cycles_slow_dma,258
pit_lane,bench_sector_cycles,260
pit_lane,cell_area_um2,3569.1
pit_lane,core_area_um2,17545.3
pit_lane,die_area_um2,18175.9
pit_lane,excepted_endpoints,0
pit_lane,exceptions,5
pit_lane,hold_slack_ns,0.007436
pit_lane,period_ns,0.943
pit_lane,power_mw,70.0271
pit_lane,setup_slack_ns,0.024179
pit_lane,synth_cells,18656
pit_lane,timed_endpoints,37592
pit_lane,wire_length_um,273935
pit_top,bench_merged_power_from_ns,15047
pit_top,bench_merged_power_to_ns,21733
pit_top,bench_merged_sector_cycles,260
pit_top,bench_merged_sector_cycles_slow_dma,258
pit_top,bench_sector_cycles,260
pit_top,cell_area_um2,9554.81
pit_top,core_area_um2,157388
pit_top,die_area_um2,159244
pit_top,excepted_endpoints,5360
pit_top,exceptions,34
pit_top,hold_slack_ns,0.010282
pit_top,max_delays_ns,10.943
pit_top,period_ns,0.943
pit_top,power_mw,447.344
pit_top,setup_slack_ns,0.005426
pit_top,synth_cells,42139
pit_top,timed_endpoints,115500
pit_top,wire_length_um,839250
