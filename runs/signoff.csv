name,figure,value
gardiner_pa,bench_lanes,3
gardiner_pa,bench_list_cycles,1500
gardiner_pa,bench_list_triangles,1500
gardiner_pa,bench_strip_cycles,1504
gardiner_pa,bench_strip_triangles,1504
gardiner_pa,cell_area_um2,7919.59
gardiner_pa,core_area_um2,26219.2
gardiner_pa,die_area_um2,27665.5
gardiner_pa,excepted_endpoints,1120
gardiner_pa,exceptions,22
gardiner_pa,hold_slack_ns,0.005115
gardiner_pa,list_triangles_per_lane_bound,1
gardiner_pa,max_delays_ns,1.176
gardiner_pa,period_ns,1.176
gardiner_pa,power_mw,92.0411
gardiner_pa,setup_slack_ns,0.094765
gardiner_pa,strip_triangles_per_cycle,1
gardiner_pa,synth_cells,42873
gardiner_pa,timed_endpoints,45062
gardiner_pa,wire_length_um,465273
gardiner_pa_1g,bench_lanes,3
gardiner_pa_1g,bench_list_cycles,1500
gardiner_pa_1g,bench_list_triangles,1500
gardiner_pa_1g,bench_strip_cycles,1504
gardiner_pa_1g,bench_strip_triangles,1504
gardiner_pa_1g,cell_area_um2,8679.4
gardiner_pa_1g,core_area_um2,26219.2
gardiner_pa_1g,die_area_um2,27665.5
gardiner_pa_1g,excepted_endpoints,1140
gardiner_pa_1g,exceptions,26
gardiner_pa_1g,hold_slack_ns,0.015207
gardiner_pa_1g,list_triangles_per_lane_bound,1
gardiner_pa_1g,max_delays_ns,1
gardiner_pa_1g,period_ns,1
gardiner_pa_1g,power_mw,108.205
gardiner_pa_1g,setup_slack_ns,0.036609
gardiner_pa_1g,strip_triangles_per_cycle,1
gardiner_pa_1g,synth_cells,46221
gardiner_pa_1g,timed_endpoints,47340
gardiner_pa_1g,wire_length_um,527153
gardiner_pa_compact,bench_lanes,3
gardiner_pa_compact,bench_list_cycles,1500
gardiner_pa_compact,bench_list_triangles,1500
gardiner_pa_compact,bench_strip_cycles,1504
gardiner_pa_compact,bench_strip_triangles,1504
gardiner_pa_compact,cell_area_um2,8446.53
gardiner_pa_compact,core_area_um2,22166.2
gardiner_pa_compact,die_area_um2,23498.4
gardiner_pa_compact,excepted_endpoints,1140
gardiner_pa_compact,exceptions,26
gardiner_pa_compact,hold_slack_ns,0.013665
gardiner_pa_compact,list_triangles_per_lane_bound,1
gardiner_pa_compact,max_delays_ns,1.176
gardiner_pa_compact,period_ns,1.176
gardiner_pa_compact,power_mw,92.0082
gardiner_pa_compact,setup_slack_ns,0.051804
gardiner_pa_compact,strip_triangles_per_cycle,1
gardiner_pa_compact,synth_cells,45189
gardiner_pa_compact,timed_endpoints,47340
gardiner_pa_compact,wire_length_um,455849
gardiner_pa_eco,bench_lanes,3
gardiner_pa_eco,bench_list_cycles,1500
gardiner_pa_eco,bench_list_triangles,1500
gardiner_pa_eco,bench_strip_cycles,1504
gardiner_pa_eco,bench_strip_triangles,1504
gardiner_pa_eco,cell_area_um2,7919.59
gardiner_pa_eco,core_area_um2,26219.2
gardiner_pa_eco,die_area_um2,27665.5
gardiner_pa_eco,excepted_endpoints,1120
gardiner_pa_eco,exceptions,22
gardiner_pa_eco,hold_slack_ns,0.005115
gardiner_pa_eco,list_triangles_per_lane_bound,1
gardiner_pa_eco,max_delays_ns,1.176
gardiner_pa_eco,period_ns,1.176
gardiner_pa_eco,power_mw,92.0424
gardiner_pa_eco,setup_slack_ns,0.025937
gardiner_pa_eco,strip_triangles_per_cycle,1
gardiner_pa_eco,synth_cells,42876
gardiner_pa_eco,timed_endpoints,45062
gardiner_pa_eco,wire_length_um,465337
gardiner_pa_lp,bench_lanes,3
gardiner_pa_lp,bench_list_cycles,1500
gardiner_pa_lp,bench_list_triangles,1500
gardiner_pa_lp,bench_strip_cycles,1504
gardiner_pa_lp,bench_strip_triangles,1504
gardiner_pa_lp,cell_area_um2,8531.37
gardiner_pa_lp,core_area_um2,26219.2
gardiner_pa_lp,die_area_um2,27665.5
gardiner_pa_lp,excepted_endpoints,1140
gardiner_pa_lp,exceptions,26
gardiner_pa_lp,hold_slack_ns,0.015641
gardiner_pa_lp,list_triangles_per_lane_bound,1
gardiner_pa_lp,max_delays_ns,1.176
gardiner_pa_lp,period_ns,1.176
gardiner_pa_lp,power_mw,54.4596
gardiner_pa_lp,setup_slack_ns,0.055088
gardiner_pa_lp,strip_triangles_per_cycle,1
gardiner_pa_lp,synth_cells,44999
gardiner_pa_lp,timed_endpoints,47364
gardiner_pa_lp,wire_length_um,476594
gardiner_pa_lp_eco,bench_lanes,3
gardiner_pa_lp_eco,bench_list_cycles,1500
gardiner_pa_lp_eco,bench_list_triangles,1500
gardiner_pa_lp_eco,bench_strip_cycles,1504
gardiner_pa_lp_eco,bench_strip_triangles,1504
gardiner_pa_lp_eco,cell_area_um2,8531.37
gardiner_pa_lp_eco,core_area_um2,26219.2
gardiner_pa_lp_eco,die_area_um2,27665.5
gardiner_pa_lp_eco,excepted_endpoints,1144
gardiner_pa_lp_eco,exceptions,26
gardiner_pa_lp_eco,hold_slack_ns,0.015635
gardiner_pa_lp_eco,list_triangles_per_lane_bound,1
gardiner_pa_lp_eco,max_delays_ns,1.176
gardiner_pa_lp_eco,period_ns,1.176
gardiner_pa_lp_eco,power_mw,54.4597
gardiner_pa_lp_eco,setup_slack_ns,0.05509
gardiner_pa_lp_eco,strip_triangles_per_cycle,1
gardiner_pa_lp_eco,synth_cells,45514
gardiner_pa_lp_eco,timed_endpoints,47368
gardiner_pa_lp_eco,wire_length_um,477139
gardiner_pa_reset_eco,bench_lanes,3
gardiner_pa_reset_eco,bench_list_cycles,1500
gardiner_pa_reset_eco,bench_list_triangles,1500
gardiner_pa_reset_eco,bench_strip_cycles,1504
gardiner_pa_reset_eco,bench_strip_triangles,1504
gardiner_pa_reset_eco,cell_area_um2,7919.97
gardiner_pa_reset_eco,core_area_um2,26219.2
gardiner_pa_reset_eco,die_area_um2,27665.5
gardiner_pa_reset_eco,excepted_endpoints,1140
gardiner_pa_reset_eco,exceptions,26
gardiner_pa_reset_eco,hold_slack_ns,0.004926
gardiner_pa_reset_eco,list_triangles_per_lane_bound,1
gardiner_pa_reset_eco,max_delays_ns,1.176
gardiner_pa_reset_eco,period_ns,1.176
gardiner_pa_reset_eco,power_mw,92.0433
gardiner_pa_reset_eco,setup_slack_ns,0.025876
gardiner_pa_reset_eco,strip_triangles_per_cycle,1
gardiner_pa_reset_eco,synth_cells,42881
gardiner_pa_reset_eco,timed_endpoints,45068
gardiner_pa_reset_eco,wire_length_um,465906
