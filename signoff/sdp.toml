include = "signoff/sdp.limits.toml"
design = "design.json"

# The flow's build folder; -D flow=build/flow-nospares signs off the layout without spare cells.
[vars]
flow = "build/flow"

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

# FRAME
# Release 1.3 is laid out again on release 1.2's frame: the die and core, the pin shapes and their
# order, and the macro places. The start is a DEF of that frame alone (floorplan/release-1.2-frame.def,
# generated from release 1.2's routed DEF), whose only cells are the 21 macros, so the placement entry
# holds the macros and every standard cell counts as added.
[frozen]
start = "floorplan/release-1.2-frame.def"
keep = ["placement", "pins", "pin_order", "outline"]
reason = "release 1.3 replaces the netlist, GDS, SPEF and timing models of release 1.2 and keeps its frame, abstract and constraints"

# RELEASE 1.3 TARGETS
# Release 1.2's function with spare cells, on release 1.2's frame, with its timing margin, power and
# throughput kept (plan, Spare cells). Release 1.1's size targets still stand.
[[goal]]
figure = "synth_cells"         # 89,449 in release 1.0
max = 80000

[[goal]]
figure = "registers"           # 27,346 in release 1.0; the spare flops are not in the synthesized netlist
max = 25500

[[goal]]
figure = "cell_area_um2"       # routed standard cells, spares included; 16,276 in release 1.2
max = 16700

[[goal]]
figure = "power_mw"            # TT, workload; 102.45 in release 1.2
max = 103.0

[[goal]]
figure = "setup_slack_func_SS_ns"   # +0.0311 in release 1.2
min = 0.0100

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0

[[goal]]
figure = "port_skew_ns"        # the sign-off's bound, 5% of the period; 0.0170 in release 1.2
max = 0.0444

[[goal]]
figure = "ir_drop_pct"         # 0.97 in release 1.2
max = 3.0

[[goal]]
figure = "die_width_um"        # the release 1.0 outline, to the 5 nm grid
min = 231.925
max = 231.935

[[goal]]
figure = "core_width_um"
min = 229.765
max = 229.775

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
