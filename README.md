# Odemira-SDP

Odemira-SDP is the SAS wide-port read data pacer of an enterprise SAS SSD
controller. It takes read data from the buffer manager on a 128-bit
AXI4-Stream, stages it in twelve 256 x 64 SRAM banks, schedules 64 tags by
deficit round robin over the connections of two x2 wide ports, and sends SSP
DATA frames with ACK/NAK replay and lane failover on four 32-bit lane ports.
It is one flat ASAP7 block at 1.125 GHz with 21 SRAM macros.

![routed layout, runs signoff-final and release-1](doc/images/layout.png)

The specification is in `doc/plan.rst` and `doc/interface.rst`, the
integration notes in `doc/integration.rst`, the review of the plan in
`doc/design_review.rst`, the release note in `doc/release.rst` and the
runs in `runs/`. The picture is the routed layout of run signoff-final
(`make routed-image`, scaled to 560 pixels), with the supply straps hidden.
Run release-1 produced the same routed DEF, byte for byte.

## Status

**The block is signed off: release 1.0, commit 46e8ea9 (tag `v1.0`).**
Run release-1, `make signoff SIGNOFF_RELEASE=1` in this checkout from an
empty build folder, ended in SIGNOFF PASS under the release bars, with 29
checks passed, five not applicable and nothing open, and every project
check passed (run record Release run, in `runs/`). Later commits change the documents and
run records only.

Figures below are from run release-1 (commit 46e8ea9).

| target | required | measured | run | state |
|---|---|---|---|---|
| clock, setup at SS, 5% OCV, 27 ps | 889 ps met | +6.0 ps func, +556 ps shift | release-1 | met |
| hold at FF, 8 ps | met | +6.7 ps, both modes | release-1 | met |
| modes | func and scan shift at 100 MHz | both timed at SS, TT and FF | release-1 | met |
| west ports | 400 ps in and out | within budget | release-1 | met |
| east ports | 578 ps in and out | within budget, port register skew 25.6 ps (plan 30, sign-off 44.5) | release-1 | met |
| outline | square, 52% at the start, fixed at RTL freeze | 231.93 um die, 53,792 um2 (goal 53,600 to 53,800), 56.2% routed | release-1 | met |
| layers | signals M1 to M7, M8/M9 power | signals M2 to M7, grid to M9 | release-1 | met |
| macro power | 4 mW a bank, 3 a frame buffer, 2 the context macro | 4.00 to 4.06, 3.17 to 3.20, 6.19 mW; 103.0 mW in all at TT | release-1 | met |
| static IR drop | 3% per rail | 0.80% VDD, 0.84% VSS | release-1 | met |
| SLVT share | 25% of cells at most | 2.3% of routed cells | release-1 | met |
| bank read latency | 6 cycles, equal for all banks | 6 for all 12 banks (bench at 10, 12, 14 banks; routed report, worst hop +180 ps) | release-1 | met |
| ingress | one beat a cycle | 0 stalls | workload run, release-1 | met |
| lanes | 1,024-byte frame in 262 cycles | frame_cycles 262 | workload run, release-1 | met |
| cells | about 50,000 | 89,449 synthesized, 104,020 placed | release-1 | over the estimate (limit 100,000) |
| DRC, LVS | clean | DRC 0 beyond the kit's stock markers; LVS passes (pins traced) | release-1 | met |
| router check | clean | 0 violations | release-1 | met |
| crossings | reset reaches only its synchroniser | pass | release-1 | met |
| coverage | 90% lines and branches | 99.6% and 98.7% | release-1 | met |
| mutants | 85% and 70%, design's bench alone | 28 of 30 (93.3%) and 17 of 20 (85%) | release-1 | met |
| bench time | under 40 s for all runs | 41.7 s one after another on an idle machine; 66.7 s by the sign-off's count | make bench at 46e8ea9; release-1 | missed |

Per-bank read path on the routed layout at SS (slack in ps, from `make
bank-report`; the two SRAM columns rest on typical-only macro models and are
estimates; `runs/bank-report.rst`):

```
bank   issue>in   in>SRAM  SRAM>out  out>xbar  xbar>sel    sel>fb  cycles     worst
0         622.4     565.9     618.9     644.4     180.0     545.8       6     180.0
1         679.9     535.6     650.4     627.2     274.7     545.8       6     274.7
2         652.6     586.8     626.4     674.8     274.8     545.8       6     274.8
3         655.8     608.4     619.5     636.3     272.0     545.8       6     272.0
4         626.4     568.2     615.9     678.0     194.3     545.8       6     194.3
5         615.7     609.0     561.2     652.7     255.6     545.8       6     255.6
6         639.8     545.1     614.6     666.4     231.3     545.8       6     231.3
7         641.1     569.2     607.6     626.8     214.1     545.8       6     214.1
8         636.7     523.2     605.9     705.1     285.6     545.8       6     285.6
9         620.7     500.3     606.3     663.6     260.6     545.8       6     260.6
10        647.9     582.6     595.8     645.5     233.2     545.8       6     233.2
11        626.4     540.4     571.0     697.5     274.0     545.8       6     274.0
```

Closed: the RTL with the review cases S1 to S6 and U1; the top-level
testbench, which carries all 23 cases in the twelve runs that the sign-off
counts; the unit, bank latency and four-state benches; the protocol models;
scan shift through all eight chains of the routed netlist; equivalence; the
floorplan, power grid and clock tree; routing and its check; GDS; timing in
both modes at every corner; power and IR drop with the corrected macro
power; the throughput figure; the hand-off views and the pin orders (every
arc of the SS, TT and FF models lies within 0.43 ps of full timing).
`signoff/pending` is empty.

Open: the twelve bench runs take 41.7 s together on an idle machine, over
the 40 s aimed at; the cases add up to about 415 us of simulated time, and
a further cut would shorten their sweeps (run record One testbench for
every case).

Noticed and left:

- Two mutants in the `all` draw cannot show at any output: a skid
  register's reset value, cleared in the first cycle after reset, and the
  clock gate of lane queue entry 13, which is never loaded. Three control
  mutants survive too (run record One testbench for every case).
- The dispatch caps hold a lane pair to 12 frames, so entries 12 to 15 of
  every 16-entry lane queue are never used.
- Three scheduler registers carry a flag that only an assertion reads.
- The setup margin is thin (+6.0 ps), from `lane2_tready` to the enables
  of its builder's output registers.

## Building and testing

The project needs the machine's `signoff` command (the sign-off), the
ASAP7 kit and OpenROAD-flow-scripts as installed under `$FLOW_HOME`, Verilator,
OpenROAD, ImageMagick for the picture, and the synthesis, layout, simulation
and equivalence tools named in `tools/README.rst`, which also says which tool
runs each step.

| command | what it does |
|---|---|
| `make test` | the checks of every landing (CI runs `.ci/run`, which calls it) |
| `make synth`, `make place`, `make placed` | synthesis, floorplan and placement, placed views and reports |
| `make finish routed` | the flow to GDS and the routed DEF |
| `make units`, `make bench`, `make bench-directed`, `make bench-figure` | unit benches, the top-level bench, its runs other than the workload's, the throughput figure against its limit |
| `make bank-latency`, `make xcheck`, `make bank-report` | the bank latency bench, the four-state check, the per-bank routed report |
| `make model` | the protocol models (outside CI; needs the `rumur` package) |
| `make signoff` | the flow to GDS, the whole sign-off and the project's own checks; `SIGNOFF_RECORD=1` renews `runs/signoff.csv`, `SIGNOFF_RELEASE=1` applies the release bars |
| `make handoff`, `make pin-order-check` | the views for the chip team from the routed layout, and the east and west pin orders against it |

The top-level testbench takes its cases from `+test=`, a list separated by
commas. The cases of a list run one after another in one simulation, each
from a reset of the block and a fresh bench and model, and the run passes
only if every case does. The bench entry of `design.json` groups the 23
cases into the twelve runs that the sign-off allows, and `make bench` runs
exactly those.

Build results go to `build/`, which may be a link to a cache folder. The
flow runs at six threads (`THREADS`), the count at which its results repeat.
