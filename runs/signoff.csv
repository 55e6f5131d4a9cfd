name,figure,value
swf_planes,bench_cycles,4207
swf_planes,bench_hotspot_egress_gbps,60
swf_planes,bench_hotspot_share_port_0_gbps,26.67
swf_planes,bench_hotspot_share_port_10_gbps,0
swf_planes,bench_hotspot_share_port_11_gbps,0
swf_planes,bench_hotspot_share_port_12_gbps,0
swf_planes,bench_hotspot_share_port_13_gbps,0
swf_planes,bench_hotspot_share_port_14_gbps,0
swf_planes,bench_hotspot_share_port_15_gbps,0
swf_planes,bench_hotspot_share_port_1_gbps,26.67
swf_planes,bench_hotspot_share_port_2_gbps,6.67
swf_planes,bench_hotspot_share_port_3_gbps,0
swf_planes,bench_hotspot_share_port_4_gbps,0
swf_planes,bench_hotspot_share_port_5_gbps,0
swf_planes,bench_hotspot_share_port_6_gbps,0
swf_planes,bench_hotspot_share_port_7_gbps,0
swf_planes,bench_hotspot_share_port_8_gbps,0
swf_planes,bench_hotspot_share_port_9_gbps,0
swf_planes,bench_hotspot_share_total_gbps,60
swf_planes,bench_mean_port_gbps,26.67
swf_planes,bench_port_gbps,26.67
swf_planes,cell_area_um2,2640.44
swf_planes,core_area_um2,33708.1
swf_planes,die_area_um2,35008.8
swf_planes,excepted_endpoints,0
swf_planes,exceptions,1
swf_planes,hold_slack_ns,0.012075
swf_planes,period_ns,1
swf_planes,power_mw,6.78778
swf_planes,setup_slack_ns,0.009224
swf_planes,synth_cells,11798
swf_planes,timed_endpoints,6305
swf_planes,wire_length_um,766345
swf_planes_1100,bench_cycles,4216
swf_planes_1100,bench_hotspot_egress_gbps,65.93
swf_planes_1100,bench_hotspot_share_port_0_gbps,29.34
swf_planes_1100,bench_hotspot_share_port_10_gbps,0
swf_planes_1100,bench_hotspot_share_port_11_gbps,0
swf_planes_1100,bench_hotspot_share_port_12_gbps,0
swf_planes_1100,bench_hotspot_share_port_13_gbps,0
swf_planes_1100,bench_hotspot_share_port_14_gbps,0
swf_planes_1100,bench_hotspot_share_port_15_gbps,0
swf_planes_1100,bench_hotspot_share_port_1_gbps,29.34
swf_planes_1100,bench_hotspot_share_port_2_gbps,7.33
swf_planes_1100,bench_hotspot_share_port_3_gbps,0
swf_planes_1100,bench_hotspot_share_port_4_gbps,0
swf_planes_1100,bench_hotspot_share_port_5_gbps,0
swf_planes_1100,bench_hotspot_share_port_6_gbps,0
swf_planes_1100,bench_hotspot_share_port_7_gbps,0
swf_planes_1100,bench_hotspot_share_port_8_gbps,0
swf_planes_1100,bench_hotspot_share_port_9_gbps,0
swf_planes_1100,bench_hotspot_share_total_gbps,66.01
swf_planes_1100,bench_mean_port_gbps,29.3
swf_planes_1100,bench_port_gbps,29.3
swf_planes_1100,cell_area_um2,2709.53
swf_planes_1100,core_area_um2,33708.1
swf_planes_1100,die_area_um2,35008.8
swf_planes_1100,excepted_endpoints,0
swf_planes_1100,exceptions,1
swf_planes_1100,hold_slack_ns,0.009938
swf_planes_1100,period_ns,0.909
swf_planes_1100,power_mw,7.77098
swf_planes_1100,setup_slack_ns,0.009391
swf_planes_1100,synth_cells,11879
swf_planes_1100,timed_endpoints,6305
swf_planes_1100,wire_length_um,771670
swf_planes_revb,bench_cycles,4207
swf_planes_revb,bench_hotspot_egress_gbps,60
swf_planes_revb,bench_hotspot_share_port_0_gbps,26.67
swf_planes_revb,bench_hotspot_share_port_10_gbps,0
swf_planes_revb,bench_hotspot_share_port_11_gbps,0
swf_planes_revb,bench_hotspot_share_port_12_gbps,0
swf_planes_revb,bench_hotspot_share_port_13_gbps,0
swf_planes_revb,bench_hotspot_share_port_14_gbps,6.67
swf_planes_revb,bench_hotspot_share_port_15_gbps,26.67
swf_planes_revb,bench_hotspot_share_port_1_gbps,0
swf_planes_revb,bench_hotspot_share_port_2_gbps,0
swf_planes_revb,bench_hotspot_share_port_3_gbps,0
swf_planes_revb,bench_hotspot_share_port_4_gbps,0
swf_planes_revb,bench_hotspot_share_port_5_gbps,0
swf_planes_revb,bench_hotspot_share_port_6_gbps,0
swf_planes_revb,bench_hotspot_share_port_7_gbps,0
swf_planes_revb,bench_hotspot_share_port_8_gbps,0
swf_planes_revb,bench_hotspot_share_port_9_gbps,0
swf_planes_revb,bench_hotspot_share_total_gbps,60
swf_planes_revb,bench_mean_port_gbps,26.67
swf_planes_revb,bench_port_gbps,26.67
swf_planes_revb,cell_area_um2,2672.35
swf_planes_revb,core_area_um2,33708.1
swf_planes_revb,die_area_um2,35008.8
swf_planes_revb,eco_cells,282
swf_planes_revb,excepted_endpoints,0
swf_planes_revb,exceptions,1
swf_planes_revb,hold_slack_ns,0.012076
swf_planes_revb,period_ns,1
swf_planes_revb,power_mw,6.90502
swf_planes_revb,setup_slack_ns,0.010145
swf_planes_revb,synth_cells,12184
swf_planes_revb,timed_endpoints,6325
swf_planes_revb,wire_length_um,770089
swf_port_group,bench_cycles,4207
swf_port_group,bench_hotspot_egress_gbps,60
swf_port_group,bench_hotspot_share_port_0_gbps,26.67
swf_port_group,bench_hotspot_share_port_10_gbps,0
swf_port_group,bench_hotspot_share_port_11_gbps,0
swf_port_group,bench_hotspot_share_port_12_gbps,0
swf_port_group,bench_hotspot_share_port_13_gbps,0
swf_port_group,bench_hotspot_share_port_14_gbps,0
swf_port_group,bench_hotspot_share_port_15_gbps,0
swf_port_group,bench_hotspot_share_port_1_gbps,26.67
swf_port_group,bench_hotspot_share_port_2_gbps,6.67
swf_port_group,bench_hotspot_share_port_3_gbps,0
swf_port_group,bench_hotspot_share_port_4_gbps,0
swf_port_group,bench_hotspot_share_port_5_gbps,0
swf_port_group,bench_hotspot_share_port_6_gbps,0
swf_port_group,bench_hotspot_share_port_7_gbps,0
swf_port_group,bench_hotspot_share_port_8_gbps,0
swf_port_group,bench_hotspot_share_port_9_gbps,0
swf_port_group,bench_hotspot_share_total_gbps,60
swf_port_group,bench_mean_port_gbps,26.67
swf_port_group,bench_port_gbps,26.67
swf_port_group,cell_area_um2,7047.45
swf_port_group,core_area_um2,34835.9
swf_port_group,die_area_um2,35714.1
swf_port_group,excepted_endpoints,0
swf_port_group,exceptions,1
swf_port_group,hold_slack_ns,0.012345
swf_port_group,period_ns,1
swf_port_group,power_mw,48.7568
swf_port_group,setup_slack_ns,0.009458
swf_port_group,synth_cells,26451
swf_port_group,timed_endpoints,70471
swf_port_group,wire_length_um,407862
swf_port_group_1100,bench_cycles,4216
swf_port_group_1100,bench_hotspot_egress_gbps,65.93
swf_port_group_1100,bench_hotspot_share_port_0_gbps,29.34
swf_port_group_1100,bench_hotspot_share_port_10_gbps,0
swf_port_group_1100,bench_hotspot_share_port_11_gbps,0
swf_port_group_1100,bench_hotspot_share_port_12_gbps,0
swf_port_group_1100,bench_hotspot_share_port_13_gbps,0
swf_port_group_1100,bench_hotspot_share_port_14_gbps,0
swf_port_group_1100,bench_hotspot_share_port_15_gbps,0
swf_port_group_1100,bench_hotspot_share_port_1_gbps,29.34
swf_port_group_1100,bench_hotspot_share_port_2_gbps,7.33
swf_port_group_1100,bench_hotspot_share_port_3_gbps,0
swf_port_group_1100,bench_hotspot_share_port_4_gbps,0
swf_port_group_1100,bench_hotspot_share_port_5_gbps,0
swf_port_group_1100,bench_hotspot_share_port_6_gbps,0
swf_port_group_1100,bench_hotspot_share_port_7_gbps,0
swf_port_group_1100,bench_hotspot_share_port_8_gbps,0
swf_port_group_1100,bench_hotspot_share_port_9_gbps,0
swf_port_group_1100,bench_hotspot_share_total_gbps,66.01
swf_port_group_1100,bench_mean_port_gbps,29.3
swf_port_group_1100,bench_port_gbps,29.3
swf_port_group_1100,cell_area_um2,7171.52
swf_port_group_1100,core_area_um2,34835.9
swf_port_group_1100,die_area_um2,35714.1
swf_port_group_1100,excepted_endpoints,0
swf_port_group_1100,exceptions,1
swf_port_group_1100,hold_slack_ns,0.004413
swf_port_group_1100,period_ns,0.909
swf_port_group_1100,power_mw,53.3861
swf_port_group_1100,setup_slack_ns,0.010309
swf_port_group_1100,synth_cells,27868
swf_port_group_1100,timed_endpoints,70471
swf_port_group_1100,wire_length_um,413947
swf_slice,bench_cycles,4207
swf_slice,bench_hotspot_egress_gbps,60
swf_slice,bench_hotspot_share_port_0_gbps,26.67
swf_slice,bench_hotspot_share_port_10_gbps,0
swf_slice,bench_hotspot_share_port_11_gbps,0
swf_slice,bench_hotspot_share_port_12_gbps,0
swf_slice,bench_hotspot_share_port_13_gbps,0
swf_slice,bench_hotspot_share_port_14_gbps,0
swf_slice,bench_hotspot_share_port_15_gbps,0
swf_slice,bench_hotspot_share_port_1_gbps,26.67
swf_slice,bench_hotspot_share_port_2_gbps,6.67
swf_slice,bench_hotspot_share_port_3_gbps,0
swf_slice,bench_hotspot_share_port_4_gbps,0
swf_slice,bench_hotspot_share_port_5_gbps,0
swf_slice,bench_hotspot_share_port_6_gbps,0
swf_slice,bench_hotspot_share_port_7_gbps,0
swf_slice,bench_hotspot_share_port_8_gbps,0
swf_slice,bench_hotspot_share_port_9_gbps,0
swf_slice,bench_hotspot_share_total_gbps,60
swf_slice,bench_mean_port_gbps,26.67
swf_slice,bench_port_gbps,26.67
swf_slice,cell_area_um2,3419.72
swf_slice,core_area_um2,197181
swf_slice,die_area_um2,197782
swf_slice,excepted_endpoints,3412
swf_slice,exceptions,14
swf_slice,hold_slack_ns,0.006865
swf_slice,max_delays_ns,1
swf_slice,period_ns,1
swf_slice,power_mw,214.222
swf_slice,setup_slack_ns,0.055127
swf_slice,synth_cells,16039
swf_slice,timed_endpoints,40824
swf_slice,wire_length_um,183852
swf_slice_1100,bench_cycles,4216
swf_slice_1100,bench_hotspot_egress_gbps,65.93
swf_slice_1100,bench_hotspot_share_port_0_gbps,29.34
swf_slice_1100,bench_hotspot_share_port_10_gbps,0
swf_slice_1100,bench_hotspot_share_port_11_gbps,0
swf_slice_1100,bench_hotspot_share_port_12_gbps,0
swf_slice_1100,bench_hotspot_share_port_13_gbps,0
swf_slice_1100,bench_hotspot_share_port_14_gbps,0
swf_slice_1100,bench_hotspot_share_port_15_gbps,0
swf_slice_1100,bench_hotspot_share_port_1_gbps,29.34
swf_slice_1100,bench_hotspot_share_port_2_gbps,7.33
swf_slice_1100,bench_hotspot_share_port_3_gbps,0
swf_slice_1100,bench_hotspot_share_port_4_gbps,0
swf_slice_1100,bench_hotspot_share_port_5_gbps,0
swf_slice_1100,bench_hotspot_share_port_6_gbps,0
swf_slice_1100,bench_hotspot_share_port_7_gbps,0
swf_slice_1100,bench_hotspot_share_port_8_gbps,0
swf_slice_1100,bench_hotspot_share_port_9_gbps,0
swf_slice_1100,bench_hotspot_share_total_gbps,66.01
swf_slice_1100,bench_mean_port_gbps,29.3
swf_slice_1100,bench_port_gbps,29.3
swf_slice_1100,cell_area_um2,3343.7
swf_slice_1100,core_area_um2,197181
swf_slice_1100,die_area_um2,197782
swf_slice_1100,excepted_endpoints,3412
swf_slice_1100,exceptions,14
swf_slice_1100,hold_slack_ns,0.006308
swf_slice_1100,max_delays_ns,0.909
swf_slice_1100,period_ns,0.909
swf_slice_1100,power_mw,235.155
swf_slice_1100,setup_slack_ns,0.029759
swf_slice_1100,synth_cells,15780
swf_slice_1100,timed_endpoints,40824
swf_slice_1100,wire_length_um,214500
swf_slice_revb,bench_cycles,4207
swf_slice_revb,bench_hotspot_egress_gbps,60
swf_slice_revb,bench_hotspot_share_port_0_gbps,26.67
swf_slice_revb,bench_hotspot_share_port_10_gbps,0
swf_slice_revb,bench_hotspot_share_port_11_gbps,0
swf_slice_revb,bench_hotspot_share_port_12_gbps,0
swf_slice_revb,bench_hotspot_share_port_13_gbps,0
swf_slice_revb,bench_hotspot_share_port_14_gbps,6.67
swf_slice_revb,bench_hotspot_share_port_15_gbps,26.67
swf_slice_revb,bench_hotspot_share_port_1_gbps,0
swf_slice_revb,bench_hotspot_share_port_2_gbps,0
swf_slice_revb,bench_hotspot_share_port_3_gbps,0
swf_slice_revb,bench_hotspot_share_port_4_gbps,0
swf_slice_revb,bench_hotspot_share_port_5_gbps,0
swf_slice_revb,bench_hotspot_share_port_6_gbps,0
swf_slice_revb,bench_hotspot_share_port_7_gbps,0
swf_slice_revb,bench_hotspot_share_port_8_gbps,0
swf_slice_revb,bench_hotspot_share_port_9_gbps,0
swf_slice_revb,bench_hotspot_share_total_gbps,60
swf_slice_revb,bench_mean_port_gbps,26.67
swf_slice_revb,bench_port_gbps,26.67
swf_slice_revb,cell_area_um2,3419.72
swf_slice_revb,core_area_um2,197181
swf_slice_revb,die_area_um2,197782
swf_slice_revb,eco_cells,0
swf_slice_revb,excepted_endpoints,3412
swf_slice_revb,exceptions,14
swf_slice_revb,hold_slack_ns,0.006865
swf_slice_revb,max_delays_ns,1
swf_slice_revb,period_ns,1
swf_slice_revb,power_mw,214.329
swf_slice_revb,setup_slack_ns,0.055127
swf_slice_revb,synth_cells,16039
swf_slice_revb,timed_endpoints,40824
swf_slice_revb,wire_length_um,183852
