# Odemira-SDP

Odemira-SDP is the SAS wide-port read data pacer of an enterprise SAS SSD
controller. It takes read data from the buffer manager on a 128-bit
AXI4-Stream, stages it in twelve 256 x 64 SRAM banks, schedules 64 tags by
deficit round robin over the connections of two x2 wide ports, and sends SSP
DATA frames with ACK/NAK replay and lane failover on four 32-bit lane ports.
It is one flat ASAP7 block at 1.125 GHz with 21 SRAM macros.

![routed layout of release 1.3, runs record-1.3 and release-1.3](doc/images/layout.png)

The specification is in `doc/plan.rst` and `doc/interface.rst`, the
integration notes in `doc/integration.rst`, the review of the plan in
`doc/design_review.rst`, the release notes in `doc/release.rst` and the
runs in `runs/`. The picture is the routed layout of release 1.3 (`make
routed-image`, scaled to 560 pixels), with the supply straps hidden; its 79
clusters of spare cells are marked in `doc/images/spares.png` (run record
Release 1.3).

## Releases

| release | commit | sign-off run | what it is |
|---|---|---|---|
| 1.0 | 46e8ea9 | release-1 | first release |
| 1.1 | 545a113 | release-1.1 | lane queues of 12 entries in a ring; same function, outline and pins as 1.0 |
| 1.2 | ae75409 | release-1.2 | ECO 1 on release 1.1's layout: LANE_MAP writes refused while a tag is live |
| 1.3 | 4c445ab | release-1.3 | release 1.2's function laid out again with spare cells for metal-only changes |

A release is the commit whose `make signoff SIGNOFF_RELEASE=1`, run in the
project's checkout from an empty build folder, ended in SIGNOFF PASS under
the release bars with the project's own checks passing. The repository
carries no tags: releases are named by commit, and later commits change only
documents and run records.

- Release 1.3 is what `make signoff` builds and signs off, with
  `signoff/sdp.toml`.
- Earlier releases are built from their own commits, each in a folder of
  its own: `git worktree add ../sdp-1.2 ae75409`, link that folder's
  `build/` to an empty folder and run `make signoff` there. At ae75409 that
  rebuilds release 1.1 and applies ECO 1 to it (release 1.2); `make
  signoff-r11` there signs off release 1.1 alone. Release 1.0 is built the
  same way from 46e8ea9. Rebuilt so on this machine, release 1.0's flow gave
  a routed DEF equal byte for byte to run release-1's, and release 1.1's
  gave every recorded figure of run release-1.1 (run record ECO 1).

## Status

**Release 1.3 is signed off at commit 4c445ab (run release-1.3).** It
is release 1.2's function, RTL and testbench unchanged, laid out again on
release 1.2's frame with 79 clusters of spare cells (plan, Spare cells). The
die, pins and their order, macro places, abstract LEF (byte for byte) and
constraints are release 1.2's; the netlist, GDS, SPEF and timing models are
new. Figures below are from run release-1.3 unless the row names another
run; release 1.2's are from run release-1.2 (commit ae75409).

| target | release 1.2 | release 1.3 | 1.3 target | state |
|---|---|---|---|---|
| setup, SS, func | +31.1 ps | +30.5 ps | +10 ps or more | met |
| hold, FF, both modes | +7.3 ps | +5.5 ps | 0 or more | met |
| power, TT, workload | 102.45 mW | 102.14 mW | 103.0 mW at most | met |
| standard-cell area | 16,276 um2 | 16,337 um2, spares included | 16,700 um2 at most | met |
| spare cells | none | 1,659 cells, 1.32% of the area; farthest cell 26.0 um from a cluster | 1 to 2%; 30 um | met |
| die, pins, macro places, LEF, SDCs | 53,792 um2, committed tables | unchanged (sign-off `frozen` against release 1.2's frame); pin order check passes; hand-off LEF equal byte for byte | unchanged | met |
| port register skew, SS | 17.0 ps | 30.7 ps; none outside the step's window | sign-off bound 44.45 ps | met |
| floorplan check of the placed design | listed miss | passes | passes | met |
| frame_cycles, ingress stalls, bank latency | 262, 0, 6 for every bank | 262, 0, 6 for every bank | unchanged | met |
| SLVT share, IR drop | 5.4%, 0.97% | 9.0%, 1.14% | 25% and 3% at most | met |
| mutants, coverage | 28 of 30, 16 of 20; 99.6%, 98.7% | 28 of 30, 16 of 20; 99.6%, 98.7% | release bars; 90% | met |
| landing checks | 13.0 min | 11.9 min on a fresh clone of 4c445ab, 19 checks passed | 20 min at most | met |
| compare points left to random runs | 54 | 55 | none (aim) | missed |

The specification's other targets stay met, from run release-1.3: clock
at 889 ps with 5% OCV and 27 ps uncertainty, scan shift at 100 MHz
(+552.7 ps), port budgets, layers M2 to M7 for signals, DRC with nothing
beyond the kit's stock markers, router check clean, crossings, gate-level
simulation, scan shift through all eight chains of the final netlist, the
four-state check and the hand-off model check (within 0.75 ps).

Closed in release 1.3:

- The plan's Spare cells section (cluster, grid, flow stage, ties, clock,
  scan, names, checks, power, metal-only use), reviewed with concrete cases;
  P1 to P11 in the design review.
- Spare cells in the layout (`flow/spares.tcl`), on the scan chains and on
  ungated clock leaves within the port register window. The project's spare
  check (`make spare-check`, seen to fail on a copy with three rows of
  clusters removed), the generated inventory `floorplan/spares.csv` and the
  finder `make spare-find`.
- The floorplan check of the placed design passes: the stitch keeps both
  synchronizer stages off every chain end (listed in `tb/pending` since
  release 1.1; the row is gone).
- The port register step builds the leaves it needs, with a delay stage
  where one branch level moves too far, and stops the flow on any register
  left outside its window. It held on the layouts with and without the
  spares (`make finish SDP_SPARES=0`, run record Release 1.3).
- The project's proof of the placed netlist takes the free spares out first
  (`flow/strip_spares.py`, seen to fail on a spare planted on a register's
  D pin), so its registers stay paired one to one.
- The repairs after the tree and after global route add hold buffers only
  at ends that miss their margin.
- ECO 1's patches and configuration left the tree; its RTL and tests are
  the tree's, and the guard's planted changes run as `make guard-mutants`.
- Bench time, open since release 1.1: the sign-off counted 39.9 s for the
  twelve runs in run release-1.3 (53.2 s in record-1.3, with another
  sign-off running beside it), under the 40 s aimed at, and `make bench` ran
  them in 26.3 s one after another on the idle machine after the release
  run. The RTL and bench are release 1.2's; earlier figures (38 to 42 s)
  were taken on a busier machine.

Open:

- 55 of the sign-off rtl check's 78,389 compare points (54 in release
  1.2), bits of the lane queues' `waiting` and `started` counts, rest on
  random cycles rather than on a proof. The project's equivalence checks and
  the sign-off's equiv check prove the netlists equal.
- No metal-only change has been made on the spares yet. The inventory and
  the finder were run, and the plan and integration notes say how, but no
  spare was connected, routed and signed off with `base_layers` frozen.
- The port register skew at sign-off rose from 17.0 to 30.7 ps. The step
  holds its window on placement parasitics, and the repairs and routing
  after it moved some registers further; the sign-off bound (44.45 ps) holds.

Noticed and left:

- The tree builder is not monotonic in its slew aim: 45 ps gave 1,866
  buffers with the spares, 55 ps gave 2,400 and left a port group outside
  the window, and without spares 45 ps gave 2,611. The leaves' aim was taken
  at 45 ps from the one trial that met the power target.
- Control mutants 91, 97 and 102 still survive, and mutant 6, a skid
  register's reset value, shows at no output.
- The sign-off's mutant draw puts no mutant in the LANE_MAP guard. Ten
  changes planted there by hand (`make guard-mutants`) are all caught by the
  ingress unit bench.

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
| `make finish routed` | the flow to GDS and the routed DEF; `finish` runs the post-route ECO stage (`make eco`) first; `SDP_SPARES=0` lays the block out without spare cells in `build/flow-nospares` |
| `make units`, `make bench`, `make bench-directed`, `make bench-figure` | unit benches (the lane queue's among them), the top-level bench, its runs other than the workload's, the throughput figure against its limit |
| `make queue-r10` | writes release 1.0's lane queue from commit 46e8ea9 for the unit benches' lockstep |
| `make bank-latency`, `make xcheck`, `make bank-report` | the bank latency bench, the four-state check, the per-bank routed report |
| `make model` | the protocol models (outside CI; needs the `rumur` package) |
| `make signoff` | release 1.3: the flow to GDS, the whole sign-off and the project's own checks; `SIGNOFF_RECORD=1` renews `runs/signoff.csv`, `SIGNOFF_RELEASE=1` applies the release bars |
| `make spare-check`, `make spare-inventory`, `make spare-find` | the spares' share and reach in the routed DEF, the inventory `floorplan/spares.csv`, the nearest free spares of a kind to a point (`KIND=nand2 AT="60 98" COUNT=3`) |
| `make guard-mutants`, `make strip-spares-bad`, `make spare-check-bad` | ten changes planted in the LANE_MAP guard that the ingress unit bench must catch, and the bad inputs of the spare strip and the spare check |
| `make handoff`, `make pin-order-check` | the views for the chip team from the routed layout, and the east and west pin orders against it |

The top-level testbench takes its cases from `+test=`, a list separated by
commas. The cases of a list run one after another in one simulation, each
from a reset of the block and a fresh bench and model, and the run passes
only if every case does. The bench entry of `design.json` groups the 23
cases into the twelve runs that the sign-off allows, and `make bench` runs
exactly those.

Build results go to `build/`, which may be a link to a cache folder. The
flow runs at six threads (`THREADS`), the count at which its results repeat.
