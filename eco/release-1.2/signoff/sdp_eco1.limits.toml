# Odemira-SDP, flat ASAP7 block: limits from the specification

kind = "block"
kit = "asap7"
cells = 100000                 # planned size: about 50,000 estimated, 87,863 synthesized at 12 banks

[limits]
ir_drop_pct = 3.0              # static drop on each rail

[routing]
top_layer = "M7"               # signals M1 to M7
top_supply_layer = "M9"        # M8 and M9 for power

# RTL FREEZE: OUTLINE
# Square die of about 231.8 um, from 52% starting utilization of the frozen netlist and the 21 macros.
[[goal]]
figure = "die_area_um2"
min = 53600
max = 53800

[power]
# The macro power of the specification is 4 mW a bank, 3 mW a frame buffer and 2 mW for the context
# macro. The sign-off adds these figures to each macro model's own power, which with its clock running
# every cycle is at least 3.16 mW (1.345 pJ a clock edge at 1.125 GHz and 0.13 mW leakage). A bank
# therefore takes 0.84 mW more. The frame buffers and the context macro already exceed 3 and 2 mW with
# their models' own power, so they take no entry (the sign-off accepts only entries above zero).
macro_mw = { fakeram_256x64 = 0.84 }

# CLOCK
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889              # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

# WEST EDGE: ingress stream and line credit return
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "crd_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# EAST EDGE: lane ports and connection control
[[timing.port]]
name = "lane*"
modes = ["func"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]

[[timing.port]]
name = "conn*"
modes = ["func"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]

# THROUGHPUT, from the workload run of the testbench
[[goal]]
figure = "bench_frame_cycles"  # FIGURE frame_cycles: cycles per 1,024-byte frame, worst lane
max = 262
# For each lane, 6 + 256 x (C - 6F) / P, rounded up, with F frames and P payload dwords sent and C the
# cycles from each connection's first dword to its last. A lane that sends without an idle cycle inside
# its connections reads 262, whatever the frame lengths.

[[goal]]
figure = "bench_ingress_stalls"  # FIGURE ingress_stalls: cycles with tvalid high and tready low
max = 0
