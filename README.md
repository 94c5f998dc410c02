# Odemira-SDP

Odemira-SDP is the SAS wide-port read data pacer of an enterprise SAS SSD
controller. It takes read data from the buffer manager on a 128-bit
AXI4-Stream, stages it in twelve 256 x 64 SRAM banks, schedules 64 tags by
deficit round robin over the connections of two x2 wide ports, and sends SSP
DATA frames with ACK/NAK replay and lane failover on four 32-bit lane ports.
It is one flat ASAP7 block at 1.125 GHz with 21 SRAM macros.

![routed layout of release 1.3, runs record-1.3 and release-1.3](doc/images/layout.png)

![ECO 2's region on release 1.3's layout, run record-1.4](doc/images/eco2_region.png)

The specification is in `doc/plan.rst` and `doc/interface.rst`, the
integration notes in `doc/integration.rst`, the review of the plan in
`doc/design_review.rst`, the release notes in `doc/release.rst` and the
runs in `runs/`. The picture is the routed layout of release 1.3 (`make
routed-image`, scaled to 560 pixels), with the supply straps hidden; its 79
clusters of spare cells are marked in `doc/images/spares.png` (run record
Release 1.3). The second picture is ECO 2's region of release 1.4 (`make
eco2-picture`): taken spares ringed orange, new nets red, rerouted old nets
blue (run record ECO 2).

## Releases

| release | commit | sign-off run | what it is |
|---|---|---|---|
| 1.0 | 46e8ea9 | release-1 | first release |
| 1.1 | 545a113 | release-1.1 | lane queues of 12 entries in a ring; same function, outline and pins as 1.0 |
| 1.2 | ae75409 | release-1.2 | ECO 1 on release 1.1's layout: LANE_MAP writes refused while a tag is live |
| 1.3 | 4c445ab | release-1.3 | release 1.2's function laid out again with spare cells for metal-only changes |
| 1.4 | 54419d0 | release-1.4 | ECO 2, metal-only on release 1.3's layout: LANE_MAP writes also refused while a connection counts |

A release is the commit whose `make signoff SIGNOFF_RELEASE=1`, run in the
project's checkout from an empty build folder, ended in SIGNOFF PASS under
the release bars with the project's own checks passing. The repository
carries no tags: releases are named by commit, and later commits change only
documents and run records.

- Release 1.4 is what `make signoff` builds and signs off: it rebuilds
  release 1.3 (`make r13-def-check` compares its routed DEF with run
  release-1.3's by SHA-256), applies the patches in `eco/` to a copy in
  `build/eco2`, makes ECO 2 on release 1.3's database (`make eco2`) and
  signs the result off with `signoff/sdp_eco2.toml`.
- Release 1.3 alone: `make signoff-r13` in the same checkout, with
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

**Release 1.4 is signed off at commit 54419d0 (run release-1.4).** It
is release 1.3's routed layout with ECO 2 (plan, ECO 2: LANE_MAP guard on
connections): a LANE_MAP write is also refused while a lane's connection is
being opened, open or being closed. The change is metal-only: 21 spare
cells took the logic, 67 nets were routed again, and no cell of release 1.3
was added, removed, resized or moved (sign-off `frozen` with `base_layers`,
`clock_tree` and the untouched layers M8, M9, V7 and V8). Run release-1.4
(`make signoff SIGNOFF_RELEASE=1` in the project's checkout, empty build
folder, alone at six threads, 36.9 min) rebuilt release 1.3 with a routed
DEF equal to run release-1.3's, made ECO 2 and ended SIGNOFF PASS for
`sdp_eco2`: 30 passed, `record` 17 of 17 against record-1.4, and every
project check passed. Figures below are from run release-1.4 unless the row
names another run; release 1.3's are from run release-1.3 (commit 4c445ab).
Later commits are documents and run records only.

| target | release 1.3 | release 1.4 | 1.4 target | state |
|---|---|---|---|---|
| base layers | | unchanged: 0 cells added, removed, resized or moved | unchanged | met |
| nets rerouted | | 67 (plan 62) | 1,000 at most | met |
| spare cells taken | | 21 (plan 21); every new gate a spare | plan's estimate | met |
| setup, SS, func | +30.5 ps | +31.4 ps | +10 ps or more | met |
| hold, FF, both modes | +5.5 ps | +5.5 ps | 0 or more | met |
| power, TT, workload | 102.14 mW | 102.15 mW | 103.0 mW at most | met |
| port register skew, SS | 30.7 ps | 30.7 ps; clock tree kept | sign-off bound 44.45 ps | met |
| die, pins, LEF, SDCs | 53,792 um2, committed tables | unchanged; pin order check passes; hand-off LEF equal byte for byte | unchanged | met |
| frame_cycles, ingress stalls, bank latency | 262, 0, 6 for every bank | 262, 0, 6 for every bank | unchanged | met |
| SLVT share, IR drop | 9.0%, 1.14% | 9.0%, 1.14% | 25% and 3% at most | met |
| mutants, coverage | 28 of 30, 16 of 20; 99.6%, 98.7% | 28 of 30, 16 of 20; 99.7%, 98.9% | release bars; 90% | met |
| landing checks | 11.9 min | 15.1 min on a fresh clone of 54419d0, 22 checks passed | 20 min at most | met |
| compare points left to random runs | 55 | 48 | none (aim) | missed |
| bench time | 39.9 s | 54.1 s | 40 s (aim) | missed |

The specification's other targets stay met, from run release-1.4: clock
at 889 ps with 5% OCV and 27 ps uncertainty, scan shift at 100 MHz, port
budgets, layers M2 to M7 for signals, DRC with nothing beyond the kit's
stock markers, router check clean, crossings, gate-level simulation, scan
shift through all eight chains of the final netlist, the four-state check
on the patched RTL and the hand-off model check.

Closed in release 1.4:

- The plan's ECO 2 section (rule and cycles at the pins, where the state is
  read, the logic as spares, no register, route, timing, what if it does
  not fit), reviewed with concrete cases; C1 to C6 in the design review,
  each fixed in the interface, the plan, the RTL patch or the binding.
- A metal-only change exercised on the spares, open since release 1.3: the
  scripted stage `make eco2` works out the difference with an equivalence
  run, copies it onto the routed netlist, maps it onto the spare kinds by
  synthesis, binds it to the nearest free spares with the inputs' slack in
  view, and routes only the changed nets with fill in place. Its binding
  (`floorplan/eco2_binding.csv`), the inventory with the taken spares
  (`floorplan/spares.csv`), the changed layers (`runs/eco2_layers.txt`) and
  the slack before and after (`runs/eco2_paths.txt`) are generated files.
- The patched bench: four cases at every boundary of the rule and the gap
  case, all failing on release 1.3's RTL and passing on 1.4's; 22 changes
  planted in the guard all caught by the ingress unit bench.
- Compare points on random cycles fell from 55 to 48.

Open:

- 48 of the sign-off rtl check's 78,384 compare points, bits of the lane
  queues' `waiting` and `started` counts, rest on random cycles rather than
  on a proof. The project's equivalence checks and the sign-off's equiv
  check prove the netlists equal.
- The port register skew at sign-off is 30.7 ps (17.0 ps in release 1.2):
  the port register step holds its window on placement parasitics, and the
  repairs and routing after it moved some registers further. ECO 2 kept
  the clock tree, so it did not change.
- Bench time: 54.1 s by the sign-off in run release-1.4, 45.4 s in
  record-1.4, against the 40 s aimed at. A `--release` run of release 1.3's
  `make signoff` on another machine counted 73 s, so one reading under the
  aim (39.9 s in release-1.3) did not close it. The four new cases add
  about 2.5 s.

Noticed and left:

- The lanes' state flops lost up to 26 ps of setup to the change's loads
  (lane 3's `state[2]`, 49.4 to 23.6 ps on the router's extraction), and
  the block's worst path at the router's count now starts there. The
  sign-off's worst setup is set elsewhere and rose to +31.4 ps.
- A buffer manager that writes LANE_MAP right after the last tag's pulse,
  as releases 1.2 and 1.3 allowed, now sees the write refused while the
  last connection closes (design review C1).
- The sign-off's mutant draw puts no mutant in the changed logic. The
  planted guard changes (`make eco2-guard-mutants`) and nine changes to the
  lanes' busy OR, each failing a run of the top bench, stand in; the latter
  script was not kept.
- The tree builder is not monotonic in its slew aim (release 1.3's note).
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
| `make finish routed` | the flow to GDS and the routed DEF; `finish` runs the post-route ECO stage (`make eco`) first; `SDP_SPARES=0` lays the block out without spare cells in `build/flow-nospares` |
| `make units`, `make bench`, `make bench-directed`, `make bench-figure` | unit benches (the lane queue's among them), the top-level bench, its runs other than the workload's, the throughput figure against its limit |
| `make queue-r10` | writes release 1.0's lane queue from commit 46e8ea9 for the unit benches' lockstep |
| `make bank-latency`, `make xcheck`, `make bank-report` | the bank latency bench, the four-state check, the per-bank routed report |
| `make model` | the protocol models (outside CI; needs the `rumur` package) |
| `make signoff` | release 1.4: release 1.3's flow to GDS, ECO 2, the whole sign-off and the project's own checks; `SIGNOFF_RECORD=1` renews `runs/signoff.csv`, `SIGNOFF_RELEASE=1` applies the release bars; `make signoff-r13` signs off release 1.3 alone |
| `make eco2`, `make eco2-checks` | ECO 2 on release 1.3's routed database in `build/eco2`, and the project's checks of the ECO'd layout |
| `make eco2-records`, `make eco2-paths`, `make eco2-picture` | the generated binding, inventory and changed layers; the slack before and after; the picture of the ECO's region |
| `make signoff-eco2-bench`, `make eco2-units`, `make eco2-guard-mutants` | the patched bench in the sign-off, the patched ingress unit bench, and 22 changes planted in the guard |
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
