include = "signoff/sdp_eco1.limits.toml"
design = "build/eco1/design.signoff.json"

# Release 1.2: ECO 1 on release 1.1's routed database. make eco1 applies the patches in eco/ to a copy
# of the project in build/eco1, synthesizes the changed RTL there and applies the netlist difference to
# the layout. equiv proves the ECO'd netlist against that synthesis, rtl against the changed RTL.
[files]
synth = "build/eco1/build/flow/synth/sdp_top.v"
def = "build/eco1/build/flow/routed.def"
gds = "build/eco1/build/flow/results/asap7/sdp/base/6_final.gds"

# FROZEN
# The start is release 1.1's routed DEF as make rebuilds it. The check leaves filler and decap cells
# out on both sides (a trial with a start taken before fill read no cell added), so the ECO's new fill
# needs no entry. The clock tree is not kept: the guard needs three new registers, which hold the pulses
# seen while a beat waits in the pin and skid registers, and they are three new sinks of the tree. No
# cell is replaced, so nothing is excepted.
[frozen]
start = "build/flow/routed.def"
keep = ["placement", "pins", "pin_order", "outline"]
reason = "release 1.2 is a functional ECO on release 1.1's placed and routed layout"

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

# RELEASE 1.2 TARGETS
# The ECO keeps release 1.1's placement, timing margin, power and throughput.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"         # the change's own cells and the repair's
max = 200

[[goal]]
figure = "nets_rerouted"
max = 1000

[[goal]]
figure = "setup_slack_func_SS_ns"   # +0.0308 in release 1.1
min = 0.0060

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0

[[goal]]
figure = "power_mw"            # TT, workload; 102.44 in release 1.1
max = 103.0

[[goal]]
figure = "die_width_um"        # the release 1.1 outline, to the 5 nm grid
min = 231.925
max = 231.935

[[goal]]
figure = "core_width_um"
min = 229.765
max = 229.775

[[goal]]
figure = "bench_frame_cycles"  # unchanged at 262, the locked limit's bound
min = 262

[[goal]]
figure = "lines_percent"
min = 90.0

[[goal]]
figure = "branches_percent"
min = 90.0
