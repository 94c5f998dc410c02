# Odemira-SDP

Odemira-SDP is the SAS wide-port read data pacer of an enterprise SAS SSD
controller. It takes read data from the buffer manager on a 128-bit
AXI4-Stream, stages it in twelve 256 x 64 SRAM banks, schedules 64 tags by
deficit round robin over the connections of two x2 wide ports, and sends SSP
DATA frames with ACK/NAK replay and lane failover on four 32-bit lane ports.
It is one flat ASAP7 block at 1.125 GHz with 21 SRAM macros.

![routed layout of release 1.2, runs record-eco1 and release-1.2](doc/images/layout.png)

The specification is in `doc/plan.rst` and `doc/interface.rst`, the
integration notes in `doc/integration.rst`, the review of the plan in
`doc/design_review.rst`, the release notes in `doc/release.rst` and the
runs in `runs/`. The picture is the routed layout of release 1.2 (`make -C
build/eco1 routed-image`, scaled to 560 pixels), with the supply straps
hidden; the ECO's 37 cells are marked in `doc/images/eco1_region.png` (run
record ECO 1).

## Releases

| release | commit | sign-off run | what it is |
|---|---|---|---|
| 1.0 | 46e8ea9 | release-1 | first release |
| 1.1 | 545a113 | release-1.1 | lane queues of 12 entries in a ring; same function, outline and pins as 1.0 |
| 1.2 | ae75409 | release-1.2 | ECO 1 on release 1.1's layout: LANE_MAP writes refused while a tag is live |

A release is the commit whose `make signoff SIGNOFF_RELEASE=1`, run in the
project's checkout from an empty build folder, ended in SIGNOFF PASS under
the release bars with the project's own checks passing. The repository
carries no tags: releases are named by commit, and later commits change only
documents and run records.

- Release 1.2 is what `make signoff` builds and signs off: it rebuilds
  release 1.1, applies ECO 1 (`make eco1`, patches in `eco/`, work in
  `build/eco1`) and signs off the result with `signoff/sdp_eco1.toml`.
- Release 1.1 is rebuilt by the same checkout, since its RTL, testbench and
  flow are committed unchanged: `make finish routed` builds it and `make
  signoff-r11` signs it off with `signoff/sdp.toml`. Rebuilt so at 4586a34,
  its sign-off gave every recorded figure of release 1.1 equal to
  `runs/signoff.csv` (run record ECO 1, which gives the routed DEF's
  checksum).
- To build release 1.0 again, check its commit out into a folder of its own
  (`git worktree add ../sdp-1.0 46e8ea9`), link that folder's `build/` to an
  empty folder and run `make signoff` there. Rebuilt so from commit 46e8ea9
  on this machine, its flow gave a routed DEF equal byte for byte to run
  release-1's.

## Status

**Release 1.2 is signed off at commit ae75409 (run release-1.2).** It is
release 1.1 with ECO 1 applied to its routed layout: a LANE_MAP write taken
while a tag is live is refused and counted in `crd_drops` (interface,
Configuration registers). No cell of release 1.1 moved, and the die, pins,
macro places, abstract LEF and constraints are unchanged; the netlist, GDS,
SPEF and timing models are new. Figures below are from run release-1.2
unless the row names another run; release 1.1's are from run release-1.1
(commit 545a113).

| target | release 1.1 | release 1.2 | 1.2 target | state |
|---|---|---|---|---|
| cells moved | | 0 | 0 | met |
| cells added | | 37 (plan: about 37), none by the repair | 200 at most | met |
| nets rerouted | | 136 (plan: about 120) | 1,000 at most | met |
| setup, SS, func | +30.8 ps | +31.1 ps | +6.0 ps or more | met |
| hold, FF, both modes | +7.3 ps | +7.3 ps | 0 or more | met |
| power, TT, workload | 102.44 mW | 102.45 mW | 103.0 mW at most | met |
| die, pins, LEF | 53,792 um2, committed tables | unchanged; pin order check passes; hand-off LEF equal byte for byte | unchanged | met |
| frame_cycles, ingress stalls, bank latency | 262, 0, 6 for every bank | 262, 0, 6 for every bank | unchanged | met |
| mutants (patched bench) | 28 of 30, 16 of 20 | 28 of 30, 16 of 20 | release bars (85%, 70%) | met |
| coverage, lines and branches | 99.6%, 98.7% | 99.6%, 98.7% | 90% | met |
| compare points left to random runs | 52 | 54 | none (aim) | missed |

The specification's targets stay met as in release 1.1, from run
release-1.2: clock at 889 ps with 5% OCV and 27 ps uncertainty, scan shift
at 100 MHz (+554.6 ps), port budgets and port register skew (17.0 ps,
sign-off bound 44.5), layers M2 to M7 for signals, static IR drop 0.97%
against 3%, SLVT share 5.4%, DRC with nothing beyond the kit's stock
markers, router check clean, crossings, gate-level simulation and the
hand-off model check.

Closed in release 1.2:

- The rule and its netlist change in the plan (ECO 1: LANE_MAP guard),
  reviewed with concrete cases; E1 to E6 in the design review.
- Patches in `eco/` for the RTL, the reference model and top-level bench
  (cases `map_live` and `map_edge` inside the twelve runs) and the ingress
  unit bench (ten cases, the skid and pin registers among them). The new
  cases fail on release 1.1's RTL and pass on the patched RTL.
- The ECO as a script on release 1.1's database (`make eco1`): the netlist
  difference worked out from a synthesis of the patched RTL, new cells in
  free sites with every start cell locked, new registers on a clock leaf of
  their own root and in the shortest scan chains, incremental route, the
  post-route ECO stage, fill and GDS. Its own sign-off configuration
  (`signoff/sdp_eco1.toml`) with the locked limits, a `[frozen]` table
  (placement, pins, pin order, outline) and the 1.2 targets as goals.
- `make signoff` builds and signs off release 1.2 with the project's checks
  on the ECO'd layout; `make signoff-r11` signs off release 1.1.
- The landing checks apply the patches and run the patched bench with the
  ECO's configuration (`lock`, `design`, `bench`) and the patched unit
  bench: 13.0 minutes on a fresh clone of f7ede53 with an empty HOME (12.8
  at 48a95a7), 16 passed and the floorplan check a listed miss.

Open:

- The floorplan check of the placed design fails, a listed miss in
  `tb/pending`: the scan stitch after global placement ends chain 3 on the
  reset synchronizer's second stage. The reorder after the clock tree moves
  it off the end, so the routed chains are sound (run record Lane queue
  ring). Unchanged by the ECO, which starts from the routed layout.
- 54 of the sign-off rtl check's 78,284 compare points (52 in release 1.1),
  bits of the lane queues' `waiting` and `started` counts, rest on random
  cycles rather than on a proof. The project's own equivalence check and
  the sign-off's equiv check prove the netlists equal.
- Bench time: the twelve runs take about 38 to 42 s one after another on an
  idle machine, over the 40 s aimed at (41.3 and 42.8 s for the locked bench
  at 545a113, 37.8 s for the patched bench in one run); the sign-off counts
  58 to 68 s with runs side by side.
- The clock tree keeps its buffers but gains the three new registers as
  sinks, so `clock_tree` is not in the `[frozen]` table.

Noticed and left:

- One new scan link runs 193 um across the block, buffered at both ends,
  because the one chain with room for a flop runs far from the ingress.
  Keeping the chains equal within one flop cost that link; a spread of two
  flops would have avoided it.
- The ECO's layout script repeats about thirty lines of the post-route ECO
  stage's route and router check, and the chain trace of the floorplan
  check. Release 1.1's scripts were left as they are.
- The sign-off's mutant draw put no mutant in the changed logic. Ten
  changes planted there by hand (`make eco1-guard-mutants`) are all caught
  by the patched unit bench, after two cases were added for the three that
  first survived (run record ECO 1).
- Control mutants 91, 97 and 102 still survive, and mutant 6, a skid
  register's reset value, shows at no output.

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
| `make finish routed` | the flow to GDS and the routed DEF; `finish` runs the post-route ECO stage (`make eco`) first |
| `make units`, `make bench`, `make bench-directed`, `make bench-figure` | unit benches (the lane queue's among them), the top-level bench, its runs other than the workload's, the throughput figure against its limit |
| `make queue-r10` | writes release 1.0's lane queue from commit 46e8ea9 for the unit benches' lockstep |
| `make bank-latency`, `make xcheck`, `make bank-report` | the bank latency bench, the four-state check, the per-bank routed report |
| `make model` | the protocol models (outside CI; needs the `rumur` package) |
| `make signoff` | release 1.2: release 1.1's flow to GDS, ECO 1 on it, the sign-off of the ECO'd layout and the project's own checks; `SIGNOFF_RECORD=1` renews `runs/signoff.csv`, `SIGNOFF_RELEASE=1` applies the release bars |
| `make signoff-r11` | release 1.1's own sign-off and project checks |
| `make eco1`, `make eco1-paths`, `make eco1-picture` | ECO 1 on release 1.1's routed database in `build/eco1`, the slack of its changed ends before and after, the picture of its region |
| `make eco1-units`, `make signoff-eco1-bench`, `make eco1-guard-mutants` | the patched ingress unit bench, the patched top-level bench under the ECO's configuration, and ten changes planted in the guard logic that the unit bench must catch |
| `make handoff`, `make pin-order-check` | the views for the chip team from the routed layout, and the east and west pin orders against it |

The top-level testbench takes its cases from `+test=`, a list separated by
commas. The cases of a list run one after another in one simulation, each
from a reset of the block and a fresh bench and model, and the run passes
only if every case does. The bench entry of `design.json` groups the 23
cases into the twelve runs that the sign-off allows, and `make bench` runs
exactly those.

Build results go to `build/`, which may be a link to a cache folder. The
flow runs at six threads (`THREADS`), the count at which its results repeat.
