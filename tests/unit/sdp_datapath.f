rtl/sdp_pkg.sv
rtl/sdp_clock_gate.sv
rtl/sdp_sram_sp.sv
rtl/sdp_rdissue.sv
rtl/sdp_bank.sv
rtl/sdp_xbar.sv
models/ICGx2_ASAP7_75t_L.v
models/fakeram_256x64.v
models/fakeram7_128x64.v
tests/unit/sdp_datapath_tb.sv
