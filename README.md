# Odemira-SDP

Odemira-SDP is the SAS wide-port read data pacer of an enterprise SAS SSD
controller. It takes read data from the buffer manager on a 128-bit
AXI4-Stream, stages it in twelve 256 x 64 SRAM banks, schedules 64 tags by
deficit round robin over the connections of two x2 wide ports, and sends SSP
DATA frames with ACK/NAK replay and lane failover on four 32-bit lane ports.
It is one flat ASAP7 block at 1.125 GHz with 21 SRAM macros.

![routed layout, run signoff-final](doc/images/layout.png)

The specification is in `doc/plan.rst` and `doc/interface.rst`, the
integration notes in `doc/integration.rst`, the review of the plan in
`doc/design_review.rst`, the release note in `doc/release.rst` and the
runs in `runs/`. The picture is the routed layout of run signoff-final
(`make routed-image`, scaled to 560 pixels), with the supply straps hidden.

## Status

**The block is not signed off.** The whole sign-off of commit 8354237, run by
`make signoff` in a clean checkout (run signoff-final), passed 24 checks and
ended in SIGNOFF FAIL on the mutation check, with power and IR drop open:

- **Mutants:** 23 of 30 caught in the `all` draw (76.7%, limit 85%). The
  testbench has since gained checks for the survivors, and the function
  sign-off of commit b9a1daa catches 26 of 30 (86.7%). No whole run has
  been made with that testbench; the RTL and layout are unchanged.
- **Power and IR drop:** cannot run. The locked limits give two macros a
  power of 0.0 mW, and the sign-off command refuses any macro power that is
  not above zero. With those two entries left out of a scratch copy of the
  limits, which adds the same power, the same layout reads the drop given in
  the table.

Figures below are from run signoff-final (commit 8354237) unless a row
names another run.

| target | required | measured | run | state |
|---|---|---|---|---|
| clock, setup at SS, 5% OCV, 27 ps | 889 ps met | +6.0 ps func, +556 ps shift | signoff-final | met |
| hold at FF, 8 ps | met | +6.7 ps, both modes | signoff-final | met |
| modes | func and scan shift at 100 MHz | both timed at SS, TT and FF | signoff-final | met |
| west ports | 400 ps in and out | within budget | signoff-final | met |
| east ports | 578 ps in and out | within budget, port register skew 25.6 ps (bound 30) | signoff-final | met |
| outline | square, 52% at the start, fixed at RTL freeze | 231.93 um die, 53,792 um2 (goal 53,600 to 53,800), 52.5% at the start, 56.2% routed | signoff-final | met |
| layers | signals M1 to M7, M8/M9 power | signals M2 to M7, grid to M9 | signoff-final | met |
| static IR drop | 3% per rail | 0.80% VDD, 0.84% VSS (with the locked limits the check cannot run) | ir-final, on the layout of signoff-final | met; sign-off open |
| SLVT share | 25% of cells at most | 2.3% of routed cells | signoff-final | met |
| bank read latency | 6 cycles, equal for all banks | 6 for all 12 banks (bench at 10, 12, 14 banks; routed report, worst hop +180 ps) | signoff-final | met |
| ingress | one beat a cycle | 0 stalls | workload run, signoff-final | met |
| lanes | 1,024-byte frame in 262 cycles | frame_cycles 262 (also at 10 and 14 banks) | workload run, signoff-final | met |
| cells | about 50,000 | 89,449 synthesized, 104,020 placed | signoff-final | over the estimate |
| DRC, LVS | clean | DRC 0 beyond the kit's stock markers; LVS passes (pins traced) | signoff-final | met |
| router check | clean | 0 violations | signoff-final | met |
| crossings | reset reaches only its synchroniser | pass | signoff-final | met |
| coverage | 90% lines and branches | 99.3% and 98.0% | signoff-final | met |
| mutants | 85% and 70% | 26 of 30 (86.7%) and 16 of 20 (80%); the whole run had 23 of 30 | function sign-off of commit b9a1daa (landing checks) | met |

Open items are listed with their cause in `signoff/pending`. The setup
margin is thin: the worst path runs from `lane2_tready` to the enables of
its builder's output registers.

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

Closed: the RTL with the review cases S1 to S6 and U1, the top-level bench
(then 12 runs, with a directed bench of 10 more), the unit, bank latency and
four-state benches, the protocol models, scan shift through all eight
chains of the routed netlist, equivalence, the floorplan, power grid and
clock tree, routing and its check, GDS, timing in both modes at every
corner, the throughput figure, the hand-off views and the pin orders
(`make handoff` and `make pin-order-check` passed on the layout of
signoff-final; every arc of the SS, TT and FF models lies within 0.43 ps of
full timing). `make signoff` now runs those two as well.

Open: the power and IR checks (the locked macro power), a whole run with
the latest testbench, and a release run, which cannot pass while power and
IR are open. The release bar also counts the mutants caught by the runs of
`design.json` alone. Those caught 73.3% while the directed cases ran as a
second bench. With every case now in the twelve runs, they catch 26 of 30
and 16 of 20 on the same draw. The twelve runs take about 48 s together on
a quiet machine, over the 40 s that the sign-off aims at (starve alone
takes 11 s). The landing checks (`make test`) passed 14 of 14 in a fresh
clone of commit b9a1daa in 21 minutes. Noticed and left: four mutants still
survive (a skid register's reset value, the append-and-pop race on tags
with bit 2 set, the rotating pick in the whole run's draw, one lane queue
entry's clock gate), and three scheduler registers carry a flag that only
an assertion reads.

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
| `make signoff` | the flow to GDS, the whole sign-off and the project's own checks; `SIGNOFF_RECORD=1` renews `runs/signoff.csv` |
| `make handoff`, `make pin-order-check` | the views for the chip team from the routed layout, and the east and west pin orders against it |

The top-level testbench takes its cases from `+test=`, a list separated by
commas. The cases of a list run one after another in one simulation, each
from a reset of the block and a fresh bench and model, and the run passes
only if every case does. The bench entry of `design.json` groups the 23
cases into the twelve runs that the sign-off allows, and `make bench` runs
exactly those.

Build results go to `build/`, which may be a link to a cache folder. The
flow runs at six threads (`THREADS`), the count at which its results repeat.
