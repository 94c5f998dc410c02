models/ICGx2_ASAP7_75t_L.v
rtl/sdp_pkg.sv
rtl/sdp_clock_gate.sv
rtl/sdp_sync.sv
rtl/sdp_reset.sv
rtl/sdp_cfg.sv
rtl/sdp_linemgr.sv
rtl/sdp_ingress.sv
tests/unit/sdp_ingress_tb.sv
