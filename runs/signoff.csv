name,figure,value
sdp,bench_frame_cycles,262
sdp,bench_ingress_stalls,0
sdp,cell_area_um2,16337
sdp,core_area_um2,52794.3
sdp,die_area_um2,53791.5
sdp,excepted_endpoints,4
sdp,exceptions,6
sdp,hold_slack_ns,0.005467
sdp,max_delays_ns,0.6
sdp,period_ns,0.889
sdp,power_mw,102.141
sdp,setup_slack_ns,0.030537
sdp,synth_cells,77097
sdp,timed_endpoints,107160
sdp,wire_length_um,1.04899e+06
sdp14,bench_frame_cycles,262
sdp14,bench_ingress_stalls,0
sdp14,cell_area_um2,16939.6
sdp14,core_area_um2,54167.9
sdp14,die_area_um2,55178
sdp14,excepted_endpoints,4
sdp14,exceptions,6
sdp14,hold_slack_ns,0.003723
sdp14,max_delays_ns,0.6
sdp14,period_ns,0.889
sdp14,power_mw,112.876
sdp14,power_over_release_1_4_mw,10.7258
sdp14,setup_slack_ns,0.008626
sdp14,synth_cells,78929
sdp14,timed_endpoints,109356
sdp14,wire_length_um,1.12901e+06
sdp_eco2,bench_frame_cycles,262
sdp_eco2,bench_ingress_stalls,0
sdp_eco2,cell_area_um2,16337
sdp_eco2,core_area_um2,52794.3
sdp_eco2,die_area_um2,53791.5
sdp_eco2,excepted_endpoints,4
sdp_eco2,exceptions,6
sdp_eco2,hold_slack_ns,0.005452
sdp_eco2,max_delays_ns,0.6
sdp_eco2,period_ns,0.889
sdp_eco2,power_mw,102.146
sdp_eco2,setup_slack_ns,0.031429
sdp_eco2,synth_cells,77004
sdp_eco2,timed_endpoints,107160
sdp_eco2,wire_length_um,1.05004e+06
