include = "signoff/sdp14.limits.toml"
design = "design14.json"

# The flow's build folder for the fourteen-bank product.
[vars]
flow = "build/flow14"

[files]
synth = "$flow/synth/sdp_top.v"
def = "$flow/routed.def"
gds = "$flow/results/asap7/sdp/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS
# The locked limits give the functional budgets. This entry adds the stated driver and load for every
# port, clk included, and the least budget for the scan ports and for shift mode.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis; the RTL holds the scan ports, with scan_out tied low"

# RESET
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and reaches only the two-flop synchronizer u_rst.u_rst_sync"

# RELEASE 2.0 TARGETS
# The requirements' targets on the fourteen-bank outline. Setup and hold have no margin beyond the
# sign-off's own uncertainty and derates.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0

[[goal]]
figure = "port_skew_ns"        # the sign-off's bound, 5% of the period; 0.0307 in release 1.4
max = 0.0444

[[goal]]
figure = "ir_drop_pct"
max = 3.0

[[goal]]
figure = "die_width_um"        # the frozen core side of 232.74 um and four rows of margin, to the 5 nm grid
min = 234.895
max = 234.905

[[goal]]
figure = "core_width_um"
min = 232.735
max = 232.745

# The locked limit's bound, also as a floor. The figure counts from each connection's first dword, where
# the workload's lanes never idle between or inside frames; make figure-opened counts from connN_opened.
[[goal]]
figure = "bench_frame_cycles"
min = 262
max = 262

[[goal]]
figure = "bench_ingress_stalls"
max = 0

[[goal]]
figure = "lines_percent"
min = 90.0

[[goal]]
figure = "branches_percent"
min = 90.0

# Power at TT with the workload, against release 1.4's 102.15 mW; recorded, not bounded.
[[goal]]
figure = "power_over_release_1_4_mw"
value = "power_mw - 102.15"
