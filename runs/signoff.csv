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
swf_planes,cell_area_um2,2517.47
swf_planes,core_area_um2,33708.1
swf_planes,die_area_um2,35008.8
swf_planes,excepted_endpoints,0
swf_planes,exceptions,1
swf_planes,hold_slack_ns,0.012178
swf_planes,period_ns,1
swf_planes,power_mw,6.6891
swf_planes,setup_slack_ns,-0.002569
swf_planes,synth_cells,11798
swf_planes,timed_endpoints,6401
swf_planes,wire_length_um,774020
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
swf_planes_1100,cell_area_um2,2560.7
swf_planes_1100,core_area_um2,33708.1
swf_planes_1100,die_area_um2,35008.8
swf_planes_1100,excepted_endpoints,0
swf_planes_1100,exceptions,1
swf_planes_1100,hold_slack_ns,0.009166
swf_planes_1100,period_ns,0.909
swf_planes_1100,power_mw,7.69472
swf_planes_1100,setup_slack_ns,0.01108
swf_planes_1100,synth_cells,11879
swf_planes_1100,timed_endpoints,6401
swf_planes_1100,wire_length_um,770730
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
swf_planes_revb,cell_area_um2,2549.55
swf_planes_revb,core_area_um2,33708.1
swf_planes_revb,die_area_um2,35008.8
swf_planes_revb,eco_cells,282
swf_planes_revb,excepted_endpoints,0
swf_planes_revb,exceptions,1
swf_planes_revb,hold_slack_ns,0.012367
swf_planes_revb,period_ns,1
swf_planes_revb,power_mw,6.79649
swf_planes_revb,setup_slack_ns,-0.033443
swf_planes_revb,synth_cells,12184
swf_planes_revb,timed_endpoints,6421
swf_planes_revb,wire_length_um,777770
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
swf_port_group,cell_area_um2,7159.17
swf_port_group,core_area_um2,34835.9
swf_port_group,die_area_um2,35714.1
swf_port_group,excepted_endpoints,0
swf_port_group,exceptions,1
swf_port_group,hold_slack_ns,0.005773
swf_port_group,period_ns,1
swf_port_group,power_mw,48.433
swf_port_group,setup_slack_ns,0.007682
swf_port_group,synth_cells,26451
swf_port_group,timed_endpoints,70627
swf_port_group,wire_length_um,411774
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
swf_port_group_1100,cell_area_um2,7224.24
swf_port_group_1100,core_area_um2,34835.9
swf_port_group_1100,die_area_um2,35714.1
swf_port_group_1100,excepted_endpoints,0
swf_port_group_1100,exceptions,1
swf_port_group_1100,hold_slack_ns,0.009717
swf_port_group_1100,period_ns,0.909
swf_port_group_1100,power_mw,53.5792
swf_port_group_1100,setup_slack_ns,0.01507
swf_port_group_1100,synth_cells,27868
swf_port_group_1100,timed_endpoints,70627
swf_port_group_1100,wire_length_um,420053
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
swf_slice,cell_area_um2,3710.45
swf_slice,core_area_um2,197181
swf_slice,die_area_um2,197782
swf_slice,excepted_endpoints,3412
swf_slice,exceptions,14
swf_slice,hold_slack_ns,0.01239
swf_slice,max_delays_ns,1
swf_slice,period_ns,1
swf_slice,power_mw,212.921
swf_slice,setup_slack_ns,0.024996
swf_slice,synth_cells,16039
swf_slice,timed_endpoints,40914
swf_slice,wire_length_um,189021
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
swf_slice_1100,cell_area_um2,3392.93
swf_slice_1100,core_area_um2,197181
swf_slice_1100,die_area_um2,197782
swf_slice_1100,excepted_endpoints,3412
swf_slice_1100,exceptions,14
swf_slice_1100,hold_slack_ns,0.008478
swf_slice_1100,max_delays_ns,0.909
swf_slice_1100,period_ns,0.909
swf_slice_1100,power_mw,236.066
swf_slice_1100,setup_slack_ns,0.028598
swf_slice_1100,synth_cells,15780
swf_slice_1100,timed_endpoints,40914
swf_slice_1100,wire_length_um,211983
swf_slice_a1,bench_cycles,4757
swf_slice_a1,bench_hotspot_egress_gbps,60
swf_slice_a1,bench_hotspot_share_port_0_gbps,26.67
swf_slice_a1,bench_hotspot_share_port_10_gbps,0
swf_slice_a1,bench_hotspot_share_port_11_gbps,0
swf_slice_a1,bench_hotspot_share_port_12_gbps,0
swf_slice_a1,bench_hotspot_share_port_13_gbps,0
swf_slice_a1,bench_hotspot_share_port_14_gbps,0
swf_slice_a1,bench_hotspot_share_port_15_gbps,0
swf_slice_a1,bench_hotspot_share_port_1_gbps,26.67
swf_slice_a1,bench_hotspot_share_port_2_gbps,6.67
swf_slice_a1,bench_hotspot_share_port_3_gbps,0
swf_slice_a1,bench_hotspot_share_port_4_gbps,0
swf_slice_a1,bench_hotspot_share_port_5_gbps,0
swf_slice_a1,bench_hotspot_share_port_6_gbps,0
swf_slice_a1,bench_hotspot_share_port_7_gbps,0
swf_slice_a1,bench_hotspot_share_port_8_gbps,0
swf_slice_a1,bench_hotspot_share_port_9_gbps,0
swf_slice_a1,bench_hotspot_share_total_gbps,60
swf_slice_a1,bench_mean_port_gbps,26.67
swf_slice_a1,bench_port_gbps,26.67
swf_slice_a1,cell_area_um2,3710.45
swf_slice_a1,core_area_um2,197181
swf_slice_a1,die_area_um2,197782
swf_slice_a1,excepted_endpoints,3412
swf_slice_a1,exceptions,14
swf_slice_a1,hold_slack_ns,0.012391
swf_slice_a1,max_delays_ns,1
swf_slice_a1,period_ns,1
swf_slice_a1,power_mw,212.761
swf_slice_a1,setup_slack_ns,0.024977
swf_slice_a1,synth_cells,15667
swf_slice_a1,timed_endpoints,40914
swf_slice_a1,wire_length_um,189405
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
swf_slice_revb,cell_area_um2,3710.45
swf_slice_revb,core_area_um2,197181
swf_slice_revb,die_area_um2,197782
swf_slice_revb,eco_cells,0
swf_slice_revb,excepted_endpoints,3412
swf_slice_revb,exceptions,14
swf_slice_revb,hold_slack_ns,0.01239
swf_slice_revb,max_delays_ns,1
swf_slice_revb,period_ns,1
swf_slice_revb,power_mw,213.022
swf_slice_revb,setup_slack_ns,0.024996
swf_slice_revb,synth_cells,16039
swf_slice_revb,timed_endpoints,40914
swf_slice_revb,wire_length_um,189021
