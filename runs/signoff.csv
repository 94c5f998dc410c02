name,figure,value
sdp,bench_frame_cycles,262
sdp,bench_ingress_stalls,0
sdp,cell_area_um2,16271.4
sdp,core_area_um2,52794.3
sdp,die_area_um2,53791.5
sdp,excepted_endpoints,4
sdp,exceptions,6
sdp,hold_slack_ns,0.007294
sdp,max_delays_ns,0.6
sdp,period_ns,0.889
sdp,power_mw,102.44
sdp,setup_slack_ns,0.030827
sdp,synth_cells,76983
sdp,timed_endpoints,106674
sdp,wire_length_um,1.00613e+06
