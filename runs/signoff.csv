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
