name,figure,value
gardiner_pa,bench_lanes,3
gardiner_pa,bench_list_cycles,1500
gardiner_pa,bench_list_triangles,1500
gardiner_pa,bench_strip_cycles,1504
gardiner_pa,bench_strip_triangles,1504
gardiner_pa,cell_area_um2,7900.11
gardiner_pa,core_area_um2,26219.2
gardiner_pa,die_area_um2,27665.5
gardiner_pa,excepted_endpoints,1120
gardiner_pa,exceptions,22
gardiner_pa,hold_slack_ns,0.007943
gardiner_pa,list_triangles_per_lane_bound,1
gardiner_pa,max_delays_ns,1.176
gardiner_pa,period_ns,1.176
gardiner_pa,power_mw,91.96
gardiner_pa,setup_slack_ns,0.073256
gardiner_pa,strip_triangles_per_cycle,1
gardiner_pa,synth_cells,42873
gardiner_pa,timed_endpoints,45062
gardiner_pa,wire_length_um,454688
