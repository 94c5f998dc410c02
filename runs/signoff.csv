name,figure,value
sdp,bench_frame_cycles,262
sdp,bench_ingress_stalls,0
sdp,cell_area_um2,17899
sdp,core_area_um2,52794.3
sdp,die_area_um2,53791.5
sdp,excepted_endpoints,4
sdp,exceptions,6
sdp,hold_slack_ns,0.006653
sdp,max_delays_ns,0.6
sdp,period_ns,0.889
sdp,power_mw,103.008
sdp,setup_slack_ns,0.006034
sdp,synth_cells,89449
sdp,timed_endpoints,113858
sdp,wire_length_um,1.10409e+06
