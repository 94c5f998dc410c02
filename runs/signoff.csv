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
sdp_eco1,bench_frame_cycles,262
sdp_eco1,bench_ingress_stalls,0
sdp_eco1,cell_area_um2,16275.9
sdp_eco1,core_area_um2,52794.3
sdp_eco1,die_area_um2,53791.5
sdp_eco1,excepted_endpoints,4
sdp_eco1,exceptions,6
sdp_eco1,hold_slack_ns,0.007272
sdp_eco1,max_delays_ns,0.6
sdp_eco1,period_ns,0.889
sdp_eco1,power_mw,102.452
sdp_eco1,setup_slack_ns,0.031074
sdp_eco1,synth_cells,77097
sdp_eco1,timed_endpoints,106686
sdp_eco1,wire_length_um,1.00711e+06
