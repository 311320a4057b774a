name,figure,value
fdts_lane,bench_cycles,206460
fdts_lane,bench_deskew_min_headroom,6
fdts_lane,bench_eb_min_headroom,7
fdts_lane,bench_eb_overflows,0
fdts_lane,bench_lane_msps,965
fdts_lane,cell_area_um2,4826.81
fdts_lane,core_area_um2,8112.55
fdts_lane,die_area_um2,8506.56
fdts_lane,excepted_endpoints,1872
fdts_lane,exceptions,14
fdts_lane,hold_slack_ns,0.007955
fdts_lane,max_delays_ns,1
fdts_lane,period_ns,1
fdts_lane,power_mw,11.4206
fdts_lane,setup_slack_ns,0.031017
fdts_lane,synth_cells,34982
fdts_lane,timed_endpoints,20633
fdts_lane,wire_length_um,146161
fdts_lane_eco,bench_cycles,206460
fdts_lane_eco,bench_deskew_min_headroom,6
fdts_lane_eco,bench_eb_min_headroom,7
fdts_lane_eco,bench_eb_overflows,0
fdts_lane_eco,bench_lane_msps,965
fdts_lane_eco,cell_area_um2,4749.65
fdts_lane_eco,core_area_um2,8112.55
fdts_lane_eco,die_area_um2,8506.56
fdts_lane_eco,excepted_endpoints,1856
fdts_lane_eco,exceptions,14
fdts_lane_eco,hold_slack_ns,0.008221
fdts_lane_eco,max_delays_ns,1
fdts_lane_eco,period_ns,1
fdts_lane_eco,power_mw,12.5941
fdts_lane_eco,setup_slack_ns,0.036624
fdts_lane_eco,synth_cells,34546
fdts_lane_eco,timed_endpoints,20561
fdts_lane_eco,wire_length_um,138337
fdts_top,bench_cycles,206460
fdts_top,bench_deskew_min_headroom,6
fdts_top,bench_eb_min_headroom,7
fdts_top,bench_eb_overflows,0
fdts_top,bench_lane_msps,965
fdts_top,cell_area_um2,4629.27
fdts_top,core_area_um2,51864.2
fdts_top,die_area_um2,52173.5
fdts_top,excepted_endpoints,540
fdts_top,exceptions,8
fdts_top,hold_slack_ns,0.007963
fdts_top,max_delays_ns,1
fdts_top,period_ns,1
fdts_top,power_mw,85.0033
fdts_top,setup_slack_ns,0.013071
fdts_top,synth_cells,31648
fdts_top,timed_endpoints,23160
fdts_top,wire_length_um,312025
fdts_top_eco,bench_cycles,206460
fdts_top_eco,bench_deskew_min_headroom,6
fdts_top_eco,bench_eb_min_headroom,7
fdts_top_eco,bench_eb_overflows,0
fdts_top_eco,bench_lane_msps,965
fdts_top_eco,cell_area_um2,4666.11
fdts_top_eco,core_area_um2,51864.2
fdts_top_eco,die_area_um2,52173.5
fdts_top_eco,excepted_endpoints,540
fdts_top_eco,exceptions,8
fdts_top_eco,hold_slack_ns,0.008125
fdts_top_eco,max_delays_ns,1
fdts_top_eco,period_ns,1
fdts_top_eco,power_mw,139.141
fdts_top_eco,setup_slack_ns,0.00735
fdts_top_eco,synth_cells,32595
fdts_top_eco,timed_endpoints,22360
fdts_top_eco,wire_length_um,287825
