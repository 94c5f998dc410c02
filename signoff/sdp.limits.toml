# Odemira-SDP, flat ASAP7 block: limits from the specification

kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 3.0              # static drop on each rail

[routing]
top_layer = "M7"               # signals M1 to M7
top_supply_layer = "M9"        # M8 and M9 for power

[power]
macro_mw = { fakeram_256x64 = 4.0, fakeram7_128x64 = 3.0, fakeregfile_64x64 = 2.0 }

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
figure = "bench_frame_cycles"  # FIGURE frame_cycles: connected cycles per 1,024 payload bytes, worst lane
max = 262

[[goal]]
figure = "bench_ingress_stalls"  # FIGURE ingress_stalls: cycles with tvalid high and tready low
max = 0
