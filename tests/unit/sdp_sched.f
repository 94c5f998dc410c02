models/ICGx2_ASAP7_75t_L.v
models/fakeregfile_64x64.v
rtl/sdp_pkg.sv
rtl/sdp_clock_gate.sv
rtl/sdp_sram_2p.sv
rtl/sdp_sched_pick.sv
rtl/sdp_sched_lane.sv
rtl/sdp_sched_choose.sv
rtl/sdp_sched_pop.sv
rtl/sdp_sched.sv
tests/unit/sdp_sched_tb.sv
