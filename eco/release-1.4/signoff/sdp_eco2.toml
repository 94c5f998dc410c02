include = "signoff/sdp_eco2.limits.toml"
design = "build/eco2/design.signoff.json"

# Release 1.4: ECO 2, a metal-only change on release 1.3's routed database. make eco2 applies the
# patches in eco/ to a copy of the project in build/eco2, synthesizes the changed RTL there and makes
# the netlist difference of free spare cells. equiv proves the ECO'd netlist against that synthesis,
# rtl against the changed RTL.
[files]
synth = "build/eco2/build/flow/synth/sdp_top.v"
def = "build/eco2/build/flow/routed.def"
gds = "build/eco2/build/flow/results/asap7/sdp/base/6_final.gds"

# FROZEN
# The start is release 1.3's routed DEF as make rebuilds it. Every cell keeps its master and place,
# fill and decap included, and the change is made in wires and vias alone. No register is added, so
# the clock tree is kept whole.
[frozen]
start = "build/flow/routed.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]   # left untouched by the change (make eco2-layers)
reason = "release 1.4 is a metal-only ECO on release 1.3: the chip team keeps its base layers"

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

# RELEASE 1.4 TARGETS
# Release 1.3's timing margin, power and throughput, with the change made of spare cells alone
# (plan, ECO 2).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000

[[goal]]
figure = "setup_slack_func_SS_ns"   # +0.0305 in release 1.3
min = 0.0100

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0

[[goal]]
figure = "power_mw"            # TT, workload; 102.14 in release 1.3
max = 103.0

[[goal]]
figure = "port_skew_ns"        # the sign-off's bound, 5% of the period; 0.0307 in release 1.3
max = 0.0444

[[goal]]
figure = "ir_drop_pct"         # 1.14 in release 1.3
max = 3.0

[[goal]]
figure = "die_width_um"        # the release 1.0 outline, to the 5 nm grid
min = 231.925
max = 231.935

[[goal]]
figure = "core_width_um"
min = 229.765
max = 229.775

[[goal]]
figure = "bench_frame_cycles"  # 262 in release 1.3, the locked limit's bound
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
