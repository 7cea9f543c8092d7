name,figure,value
cull_lane,bench_lane_0_occupancy_pct,100
cull_lane,bench_lane_1_occupancy_pct,100
cull_lane,bench_lane_2_occupancy_pct,100
cull_lane,bench_lane_3_occupancy_pct,100
cull_lane,bench_lane_4_occupancy_pct,100
cull_lane,bench_lane_5_occupancy_pct,100
cull_lane,bench_lane_6_occupancy_pct,100
cull_lane,bench_lane_7_occupancy_pct,100
cull_lane,bench_lane_edge_toggle_pct,36.1
cull_lane,bench_lane_result_toggle_pct,23.2
cull_lane,bench_large_box_triangles_per_kilocycle,500
cull_lane,bench_sustain_end_ns,2735.93
cull_lane,bench_sustain_start_ns,338.328
cull_lane,bench_triangles_per_kilocycle,1000
cull_lane,cell_area_um2,4549.02
cull_lane,core_area_um2,7614.26
cull_lane,die_area_um2,8001.5
cull_lane,excepted_endpoints,0
cull_lane,exceptions,4
cull_lane,hold_slack_ns,0.008321
cull_lane,period_ns,0.8889
cull_lane,power_mw,15.7983
cull_lane,setup_slack_ns,0.024057
cull_lane,synth_cells,31983
cull_lane,timed_endpoints,15790
cull_lane,wire_length_um,153333
tbr,bench_lane_0_occupancy_pct,100
tbr,bench_lane_1_occupancy_pct,100
tbr,bench_lane_2_occupancy_pct,100
tbr,bench_lane_3_occupancy_pct,100
tbr,bench_lane_4_occupancy_pct,100
tbr,bench_lane_5_occupancy_pct,100
tbr,bench_lane_6_occupancy_pct,100
tbr,bench_lane_7_occupancy_pct,100
tbr,bench_lane_edge_toggle_pct,36.1
tbr,bench_lane_result_toggle_pct,23.2
tbr,bench_large_box_triangles_per_kilocycle,500
tbr,bench_sustain_end_ns,2735.93
tbr,bench_sustain_start_ns,338.328
tbr,bench_triangles_per_kilocycle,1000
tbr,cell_area_um2,6149.55
tbr,core_area_um2,138723
tbr,die_area_um2,138978
tbr,excepted_endpoints,12
tbr,exceptions,14
tbr,hold_slack_ns,0.002283
tbr,max_delays_ns,0.8889
tbr,period_ns,0.8889
tbr,power_mw,170.111
tbr,setup_slack_ns,0.006722
tbr,synth_cells,28204
tbr,timed_endpoints,66049
tbr,wire_length_um,768355
