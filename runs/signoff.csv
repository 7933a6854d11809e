name,figure,value
pit_lane,bench_merged_power_from_ns,14984
pit_lane,bench_merged_power_to_ns,21730
pit_lane,bench_merged_sector_cycles,260
pit_lane,bench_merged_sector_cycles_slow_dma,258
pit_lane,bench_sector_cycles,260
pit_lane,cell_area_um2,3502.54
pit_lane,core_area_um2,17545.3
pit_lane,die_area_um2,18175.9
pit_lane,excepted_endpoints,0
pit_lane,exceptions,5
pit_lane,hold_slack_ns,0.01128
pit_lane,period_ns,0.943
pit_lane,power_mw,69.8089
pit_lane,setup_slack_ns,0.006605
pit_lane,synth_cells,18691
pit_lane,timed_endpoints,37742
pit_lane,wire_length_um,273631
pit_lane_1150,bench_merged_power_from_ns,13825
pit_lane_1150,bench_merged_power_to_ns,20041
pit_lane_1150,bench_merged_sector_cycles,260
pit_lane_1150,bench_merged_sector_cycles_slow_dma,258
pit_lane_1150,bench_sector_cycles,260
pit_lane_1150,cell_area_um2,3578.49
pit_lane_1150,core_area_um2,17545.3
pit_lane_1150,die_area_um2,18175.9
pit_lane_1150,excepted_endpoints,0
pit_lane_1150,exceptions,5
pit_lane_1150,hold_slack_ns,0.003544
pit_lane_1150,period_ns,0.869
pit_lane_1150,power_mw,73.0124
pit_lane_1150,setup_slack_ns,0.028193
pit_lane_1150,synth_cells,18797
pit_lane_1150,timed_endpoints,37742
pit_lane_1150,wire_length_um,244092
pit_top,bench_merged_power_from_ns,14984
pit_top,bench_merged_power_to_ns,21730
pit_top,bench_merged_sector_cycles,260
pit_top,bench_merged_sector_cycles_slow_dma,258
pit_top,bench_sector_cycles,260
pit_top,cell_area_um2,10963.8
pit_top,core_area_um2,157388
pit_top,die_area_um2,159244
pit_top,excepted_endpoints,6380
pit_top,exceptions,34
pit_top,hold_slack_ns,0.010937
pit_top,max_delays_ns,10.943
pit_top,period_ns,0.943
pit_top,power_mw,447.59
pit_top,setup_slack_ns,0.014703
pit_top,synth_cells,47658
pit_top,timed_endpoints,131561
pit_top,wire_length_um,914932
pit_top_1150,bench_merged_power_from_ns,13825
pit_top_1150,bench_merged_power_to_ns,20041
pit_top_1150,bench_merged_sector_cycles,260
pit_top_1150,bench_merged_sector_cycles_slow_dma,258
pit_top_1150,bench_sector_cycles,260
pit_top_1150,cell_area_um2,10874.2
pit_top_1150,core_area_um2,157388
pit_top_1150,die_area_um2,159244
pit_top_1150,excepted_endpoints,6372
pit_top_1150,exceptions,34
pit_top_1150,hold_slack_ns,0.005475
pit_top_1150,max_delays_ns,10.869
pit_top_1150,period_ns,0.869
pit_top_1150,power_mw,467.526
pit_top_1150,setup_slack_ns,0.013182
pit_top_1150,synth_cells,47918
pit_top_1150,timed_endpoints,131545
pit_top_1150,wire_length_um,885514
pit_top_eco,bench_merged_power_from_ns,14984
pit_top_eco,bench_merged_power_to_ns,21730
pit_top_eco,bench_merged_sector_cycles,260
pit_top_eco,bench_merged_sector_cycles_slow_dma,258
pit_top_eco,bench_sector_cycles,260
pit_top_eco,cell_area_um2,10759.3
pit_top_eco,core_area_um2,157388
pit_top_eco,die_area_um2,159244
pit_top_eco,excepted_endpoints,6320
pit_top_eco,exceptions,34
pit_top_eco,hold_slack_ns,0.003458
pit_top_eco,max_delays_ns,10.943
pit_top_eco,period_ns,0.943
pit_top_eco,power_mw,449.018
pit_top_eco,setup_slack_ns,0.023265
pit_top_eco,synth_cells,46665
pit_top_eco,timed_endpoints,129928
pit_top_eco,wire_length_um,884792
