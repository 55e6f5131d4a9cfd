name,figure,value
swf_planes,bench_cycles,4207
swf_planes,bench_hotspot_egress_gbps,60
swf_planes,bench_mean_port_gbps,26.67
swf_planes,bench_port_gbps,26.67
swf_planes,cell_area_um2,2648.33
swf_planes,core_area_um2,42807.6
swf_planes,die_area_um2,44112.5
swf_planes,excepted_endpoints,0
swf_planes,exceptions,1
swf_planes,hold_slack_ns,0.00957
swf_planes,period_ns,1
swf_planes,power_mw,6.63747
swf_planes,setup_slack_ns,0.026309
swf_planes,synth_cells,12062
swf_planes,timed_endpoints,6305
swf_planes,wire_length_um,820698
swf_port_group,bench_cycles,4207
swf_port_group,bench_hotspot_egress_gbps,60
swf_port_group,bench_mean_port_gbps,26.67
swf_port_group,bench_port_gbps,26.67
swf_port_group,cell_area_um2,7247.03
swf_port_group,core_area_um2,35123
swf_port_group,die_area_um2,36009.4
swf_port_group,excepted_endpoints,0
swf_port_group,exceptions,1
swf_port_group,hold_slack_ns,0.00198
swf_port_group,period_ns,1
swf_port_group,power_mw,48.287
swf_port_group,setup_slack_ns,0.013961
swf_port_group,synth_cells,26451
swf_port_group,timed_endpoints,70471
swf_port_group,wire_length_um,409663
swf_slice,bench_cycles,4207
swf_slice,bench_hotspot_egress_gbps,60
swf_slice,bench_mean_port_gbps,26.67
swf_slice,bench_port_gbps,26.67
swf_slice,cell_area_um2,3417.19
swf_slice,core_area_um2,208219
swf_slice,die_area_um2,208291
swf_slice,excepted_endpoints,3412
swf_slice,exceptions,14
swf_slice,hold_slack_ns,0.005699
swf_slice,max_delays_ns,1
swf_slice,period_ns,1
swf_slice,power_mw,212.023
swf_slice,setup_slack_ns,0.049451
swf_slice,synth_cells,16039
swf_slice,timed_endpoints,40824
swf_slice,wire_length_um,170236
