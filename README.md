# Odemira-SDP

Odemira-SDP is the SAS wide-port read data pacer of an enterprise SAS SSD
controller. It takes read data from the buffer manager on a 128-bit
AXI4-Stream, stages it in twelve 256 x 64 SRAM banks, schedules 64 tags by
deficit round robin over the connections of two x2 wide ports, and sends SSP
DATA frames with ACK/NAK replay and lane failover on four 32-bit lane ports.
It is one flat ASAP7 block at 1.125 GHz with 21 SRAM macros.

![placed layout](doc/images/layout.png)

The specification is in `doc/plan.rst` and `doc/interface.rst`, the
integration notes in `doc/integration.rst`, the review of the plan in
`doc/design_review.rst`, and the runs in `runs/`.

## Status

The block is routed and has been through one whole sign-off run, which it
does not pass yet (SIGNOFF FAIL, run route-e in `runs/`): static IR drop,
the router's own check, the reset crossing and one throughput figure are
open. Figures below come from commit 99360aa (RTL) with the flow of commit
4e272b6, except where a row names another run; the builder fix of commit
8c3f81a and the scan stitch change of commit ca5d242 are not yet in a routed
layout.

| target | required | measured | run | state |
|---|---|---|---|---|
| clock, setup at SS, 5% OCV, 27 ps | 889 ps met | +42.6 ps slack, func and shift | route-e sign-off | met |
| hold at FF, 8 ps | met | +1.6 ps, both modes | route-e sign-off | met |
| modes | func and scan shift at 100 MHz | both timed at SS, TT, FF | route-e sign-off | met |
| west ports | 400 ps in and out | within budget (sdc, slack, clocks pass) | route-e sign-off | met |
| east ports | 578 ps in and out | within budget, port skew 27 ps | route-e sign-off | met |
| outline | square, 52% at the start | 231.9 um die, 52.0% at start, 56.3% routed | place-3, route-e | met |
| layers | signals M1 to M7, M8/M9 power | signals M2 to M7, grid on M8/M9 | route-e | met |
| static IR drop | 3% per rail | 7.2% VDD, 7.1% VSS | route-e sign-off | open |
| SLVT share | 25% of cells at most | 4.2% placed | place-3 | met (placed) |
| bank read latency | 6 cycles, equal for all banks | 6 for all 12 banks | bank-latency bench, route-e report | met |
| ingress | one beat a cycle | 0 stalls | workload run | met |
| lanes | 1,024-byte frame in 262 cycles | frame_cycles 320 (limit misstated, see below) | workload run | open |
| cells | about 50,000 | 87,863 synthesized | synth-n12 | over the estimate |
| DRC, LVS | clean | DRC: nothing beyond the kit's stock markers; LVS: pins traced (the kit has no LVS deck) | route-e sign-off | met |
| router check | clean | not finished (out of memory) | route-e sign-off | open |
| coverage | 90% lines and branches | 99.4% and 98.3% | route-e sign-off | met |
| mutants | 85% and 70% | 27 of 30, 16 of 20 | mutants check on commit 0891203 | met |

Open items are listed with their cause in `signoff/pending`. The frame_cycles
limit of 262 cannot be met as the figure is defined, because every frame
carries six header dwords and short last frames are part of the workload
(its own frames sent back to back read 262 to 265); `doc/plan.rst`
(Throughput) gives the reasoning.

Per-bank read path on the routed layout at SS (slack in ps, from `make
bank-report`; SRAM stages rest on typical-only macro models and are
estimates):

```
Read path slack at SS (ps), routed and extracted, one clock of 889 ps a hop

bank   issue>in   in>SRAM  SRAM>out  out>xbar  xbar>sel    sel>fb  cycles     worst
-----------------------------------------------------------------------------------
0         613.7     566.1     620.8     633.5     277.9     594.0       6     277.9
1         654.4     576.1     628.1     672.3     288.7     594.0       6     288.7
2         682.1     576.8     647.1     678.4     314.1     594.0       6     314.1
3         680.6     573.2     627.9     662.5     315.3     594.0       6     315.3
4         658.5     554.3     623.2     616.5     294.6     594.0       6     294.6
5         628.5     566.6     597.0     621.0     252.4     594.0       6     252.4
6         594.0     550.3     569.3     596.5     250.0     594.0       6     250.0
7         645.8     545.0     584.2     631.3     217.2     594.0       6     217.2
8         667.0     561.3     561.0     692.4     305.7     594.0       6     305.7
9         650.4     526.2     634.4     675.0     267.9     594.0       6     267.9
10        697.9     559.2     633.4     644.2     291.6     594.0       6     291.6
11        655.6     562.9     642.8     682.8     265.4     594.0       6     265.4

Worst stage of any bank: 217.2 ps
```

Closed: RTL of every unit, the top-level bench (12 runs) and the extra bench
(6 runs) passing, the bank latency and four-state benches, the protocol
models, the scan shift check through all eight chains of the placed and
routed netlists, equivalence of the placed netlist with the RTL, floorplan and clock tree, routing without
overflow, GDS, timing in both modes at every corner.

Open: static IR drop (the grid needs more M9 pins and a denser mesh over the
macros), the router's check (rerun alone), the reset crossing through the
test-mode bypass, the frame_cycles limit, the recorded figures, and a
layout of the latest RTL.

## Building and testing

The project needs the machine's `signoff` command (the sign-off), the
ASAP7 kit and OpenROAD-flow-scripts as installed under `$FLOW_HOME`, Verilator,
OpenROAD, and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which also says which tool runs each step.

| command | what it does |
|---|---|
| `make test` | the checks of every landing (CI runs `.ci/run`, which calls it) |
| `make synth`, `make place`, `make placed` | synthesis, floorplan and placement, placed views and reports |
| `make units`, `make bench`, `make bank-latency`, `make xcheck` | unit benches, the top-level bench, the bank latency bench, the four-state check |
| `make model` | the protocol models (outside CI; needs the `rumur` package) |
| `make signoff` | the whole sign-off on the current layout |
| `make handoff`, `make pin-order` | the views for the chip team from the routed layout, and the east and west pin order tables (integration notes) |

Build results go to `build/`, which may be a link to a cache folder.
