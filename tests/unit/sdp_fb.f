rtl/sdp_pkg.sv
rtl/sdp_clock_gate.sv
rtl/sdp_sram_sp.sv
rtl/sdp_fb_queue.sv
rtl/sdp_fb_ring.sv
rtl/sdp_fb_tx.sv
rtl/sdp_fb.sv
models/ICGx2_ASAP7_75t_L.v
models/fakeram7_128x64.v
tests/unit/sdp_fb_queue_r10.sv
tests/unit/sdp_fb_queue_lockstep.sv
tests/unit/sdp_fb_tb.sv
