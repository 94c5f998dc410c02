rtl/sdp_pkg.sv
rtl/sdp_clock_gate.sv
rtl/sdp_fb_queue.sv
models/ICGx2_ASAP7_75t_L.v
tests/unit/sdp_fb_queue_r10.sv
tests/unit/sdp_fb_queue_lockstep.sv
tests/unit/sdp_fb_queue_tb.sv
