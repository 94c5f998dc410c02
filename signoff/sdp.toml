include = "signoff/sdp.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/sdp_top.v"
def = "build/flow/routed.def"
gds = "build/flow/results/asap7/sdp/base/6_final.gds"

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

# RELEASE 1.1 TARGETS
# Release 1.1 recovers the unused lane queue entries as a drop-in replacement for release 1.0: smaller
# figures than release 1.0's run release-1, with its timing margin, outline and throughput kept.
[[goal]]
figure = "synth_cells"         # 89,449 in release 1.0
max = 80000

[[goal]]
figure = "registers"           # 27,346 in release 1.0
max = 25500

[[goal]]
figure = "cell_area_um2"       # routed standard cells; 17,899 in release 1.0
max = 16500

[[goal]]
figure = "power_mw"            # TT, workload; 103.0 in release 1.0
max = 103.0

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0060

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0

[[goal]]
figure = "die_width_um"        # the release 1.0 outline, to the 5 nm grid
min = 231.925
max = 231.935

[[goal]]
figure = "core_width_um"
min = 229.765
max = 229.775

[[goal]]
figure = "lines_percent"
min = 90.0

[[goal]]
figure = "branches_percent"
min = 90.0
