# Odemira-SDP

Odemira-SDP is the SAS wide-port read data pacer of an enterprise SAS SSD
controller. It takes read data from the buffer manager on a 128-bit
AXI4-Stream, stages it in SRAM banks, schedules 64 tags by deficit round
robin over the connections of two x2 wide ports, and sends SSP DATA frames
with ACK/NAK replay and lane failover on four 32-bit lane ports. It is one
flat ASAP7 block at 1.125 GHz. The RTL builds two products: Odemira-SDP-14
(fourteen 256 x 64 banks, 23 SRAM macros, release 2.0 and the default) and
Odemira-SDP (twelve banks, 21 macros, releases 1.0 to 1.4).

![routed layout of Odemira-SDP-14, run release-2.0b](doc/images/layout.png)

The specification is in `doc/plan.rst` and `doc/interface.rst`, the
integration notes in `doc/integration.rst`, the review of the plan in
`doc/design_review.rst`, the release notes in `doc/release.rst` and the
runs in `runs/`. The picture is the routed layout of release 2.0 (`make
routed-image`, scaled to 560 pixels), with the supply straps hidden.

## Releases

| release | product | commit | sign-off run | what it is |
|---|---|---|---|---|
| 1.0 | Odemira-SDP | 46e8ea9 | release-1 | first release |
| 1.1 | Odemira-SDP | 545a113 | release-1.1 | lane queues of 12 entries in a ring; same function, outline and pins as 1.0 |
| 1.2 | Odemira-SDP | ae75409 | release-1.2 | ECO 1 on release 1.1's layout: LANE_MAP writes refused while a tag is live |
| 1.3 | Odemira-SDP | 4c445ab | release-1.3 | release 1.2's function laid out again with spare cells for metal-only changes |
| 1.4 | Odemira-SDP | 54419d0 | release-1.4 | ECO 2, metal-only on release 1.3's layout: LANE_MAP writes also refused while a connection counts |
| 2.0 | Odemira-SDP-14 | a945c7d | release-2.0b | fourteen banks on an outline of its own, with release 1.4's function in its RTL |

A release is the commit whose `make signoff SIGNOFF_RELEASE=1`, run in the
project's checkout from an empty build folder, ended in SIGNOFF PASS under
the release bars with the project's own checks passing. The repository
carries no tags: releases are named by commit, and later commits change only
documents and run records.

- Release 2.0 is what `make signoff` builds and signs off, with
  `signoff/sdp14.toml`. `PRODUCT=sdp` on make's command line selects the
  twelve-bank configuration `signoff/sdp.toml` and its own build folders.
  Its lock, design and bench checks pass on the current RTL
  (`make signoff-bench12`) and its flow runs through placement (`make
  placed PRODUCT=sdp`). It is not signed off at this commit.
- Earlier releases are built from their own commits, each in a folder of
  its own. For release 1.4: `git worktree add ../sdp-1.4 54419d0`, link
  that folder's `build/` to an empty folder and run `make signoff` there,
  which rebuilds release 1.3, applies ECO 2 and signs off release 1.4
  (`make signoff-r13` there signs off release 1.3 alone). Release 1.2 is
  built the same way from ae75409 (with `make signoff-r11` for release
  1.1), and release 1.0 from 46e8ea9. Rebuilt so on this machine, release
  1.0's flow gave a routed DEF equal byte for byte to run release-1's,
  release 1.1's gave every recorded figure of run release-1.1, and release
  1.3's a routed DEF equal to run release-1.3's (run release-1.4).

## Status

**Release 2.0 is signed off at commit a945c7d (run release-2.0b).** It is
Odemira-SDP-14: the RTL of release 1.4 with both LANE_MAP guards as ordinary
RTL, fourteen banks (28 KB, 112 lines) chosen by the define
`SDP_NUM_BANKS`, and a layout of its own (plan, Odemira-SDP-14). Run
release-2.0b (`make signoff SIGNOFF_RELEASE=1` in the project's checkout,
empty build folder, alone at six threads, 24.0 min) ended SIGNOFF PASS for
`sdp14`: 29 passed, `goals` 18 of 18, `record` 18 of 18 against run
record-2.0b, and every project check passed. Its routed DEF equals
record-2.0b's byte for byte (SHA-256 c5538aab...c975). Figures are from run
release-2.0b unless the row names another run; release 1.4's are from run
release-1.4. Later commits are documents and run records, and one change
of how the flow decides to restart a stage (below), which changes no result.

| target | release 1.4 (12 banks) | release 2.0 (14 banks) | 2.0 target | state |
|---|---|---|---|---|
| setup, SS, func, OCV, 27 ps uncertainty | +31.4 ps | +8.2 ps | 0 or more | met |
| hold, FF, func and shift | +5.5 ps | +4.5 ps | 0 or more | met |
| die | 231.93 um square, 53,792 um2 | 234.90 um square, 55,178 um2 | square, in the band 54,500 to 56,100 um2 | met |
| pins | committed tables | same order at the new edges; pin order check passes | committed orders | met |
| SRAM macros | 21 | 23 | 14 banks, 8 frame buffers, context | met |
| SLVT share | 9.0% | 3.8% | 25% at most | met |
| static IR drop, worst rail | 1.14% | 1.24% | 3% at most | met |
| power, TT, workload | 102.15 mW | 112.06 mW (+9.91 mW over 1.4) | reported against 1.4 | reported |
| bank latency | 6 cycles, every bank | 6 cycles, all 14 banks (bench); worst routed stage 192.3 ps of slack (crossbar select, bank 10) | 6 at most, identical | met |
| frame_cycles, ingress stalls | 262, 0 | 262, 0 | 262, 0 | met |
| spares | 1.32%, 26.0 um reach | 1.27%, 26.5 um | about 1.3%, release 1.3's reach | share met; reach 0.5 um over 1.3's, within the spare check's 30 um |
| port register skew, SS | 30.7 ps | 25.0 ps | sign-off bound 44.45 ps; 20 ps aim | bound met, aim missed |
| mutants, all and control | 28 of 30, 16 of 20 | 28 of 30, 16 of 20 | 85%, 70% | met |
| lines and branches covered | 99.7%, 98.9% | 99.7%, 98.9% | 90% | met |
| router check, DRC | clean, stock markers only | clean, stock markers only | clean | met |
| landing checks | 15.1 min | 8.5 min on a fresh clone of a945c7d with an empty HOME, 21 checks passed | 20 min at most | met |
| bench time | 54.1 s | 43 s (44 s in record-2.0b, 62 s in the first record-2.0) | 40 s (aim) | missed |
| compare points left to random cycles | 48 | 57 | none (aim) | missed |

The specification's other targets stay met, from run release-2.0b: clock
at 889 ps, scan shift at 100 MHz through eight chains, port budgets,
layers M2 to M7 for signals, crossings, gate-level simulation, the
four-state check and the hand-off model check.

Closed in release 2.0:

- The plan section Odemira-SDP-14 (what scales, cells by unit, outline,
  ring, bank distance, power, pins, spares, scan, hand-off), reviewed with
  concrete cases; D1 to D8 in the design review.
- ECO 1's and ECO 2's guards are ordinary RTL; the locked bench of release
  1.4 passes at 14 banks in its twelve runs and at 12 banks in the
  twelve-bank configuration.
- The bank count comes from the configuration: the define reaches
  synthesis, both equivalence proofs and every simulation, the bench's runs
  carry `+num_banks`, and a bench told the other count stops (`make
  bench-banks-bad`).
- One flow for both products. The floorplan places the 23 macros of the
  fourteen-bank ring by query, with half-density strips along the macro pin
  edges that took global routing from 22 tracks of overflow to none short
  of tracks (runs route14-a, route14-d).
- The per-bank routed report for all 14 banks (`make bank-report`).
- The guard's planted changes, now also in each lane's busy flag and in the
  top's OR of them, as the kept script `make guard-mutants` (38 of 38
  caught), and the interface case of an open cut by a lane failure, with
  its scheduler bench case.
- Two faults in the flow, found at 14 banks: the scan reorder moved a
  repair buffer that also fed logic (run route14-a failed equivalence), and
  the port register step could stop the flow on some trees when run at the
  end of the stage.

Closed after release 2.0:

- The flow restarts a stage when the content of its inputs changes, not
  their dates (commit 31540db; the make include in `tools/`, whose README
  says how). A flow from an empty build folder at that commit gave a routed
  DEF equal to run release-2.0b's; a new clone over that build folder redid
  no stage; a content change of the ECO hook restarted the flow at the ECO
  stage alone, and a new date on a clock tree hook restarted nothing.
  Synthesis and the placed and routed views are still judged by date. Run
  signoff-31540db (`make signoff` in a clone of that commit, empty build
  folder, 32.3 min, beside the landing checks) ended SIGNOFF PASS for
  `sdp14`, 28 passed with `record` 18 of 18 (lock not applicable outside
  the project's checkout), every project check passing, and the same
  routed DEF; the landing checks passed on a fresh clone of it with an
  empty HOME (10.9 min, 21 passed).

Open:

- Port register skew: 25.0 ps at sign-off, under the bound of 44.45 ps but over the aim of 20 ps (30.7 ps in releases 1.3 and 1.4, 17.0 ps in 1.2). The attempt at its cause, a second pass of the port register step after the macro taps, hold repair and legalization, brought it from 30.7 to 25.0 ps; the step alone at the end gave 22.3 ps but could stop the flow (runs/sdp14.rst). The step times on placement parasitics, so what routing moves after it is not seen.
- Bench time: 43 s by the sign-off in run release-2.0b (44 s in
  record-2.0b, 62 s in the first record-2.0 run, at the same RTL and
  bench), against the 40 s aimed at (release 1.4's item). The figure moves
  with the machine's load.
- 57 compare points of the sign-off rtl check, bits of the lane
  queues' `waiting` and `started` counts, rest on random cycles rather than
  on a proof (release 1.4's item). The project's equivalence proofs and the
  sign-off's equiv check prove the netlists equal.
- The twelve-bank configuration is not signed off at this commit; its flow
  was run through placement only (run placed12-2.0, `make placed
  PRODUCT=sdp` at a945c7d: 231.93 um die, 51.7% utilization, 6.8% SLVT,
  setup WNS -58.7 ps and hold WNS -10.1 ps at placement, before the clock
  tree and repair).
- The farthest standard cell, a port buffer at the east edge, lies 26.5 um
  from a spare cluster, 0.5 um more than in release 1.3, on the same 26 um
  grid over a larger core.

Noticed and left:

- The order-driven bank seed gives back the ring that it reads (it takes
  register places from a placement), and single bank exchanges moved the
  placed wirelength by -0.7% to +2.2%, far below the 16 to 33% of the
  reference (runs/bank-seed-14.rst).
- The clock tree builder gives very different trees for small changes of
  the placed design (2,740 against 2,232 buffers in runs route14-b and
  route14-c).
- The locked bench passes when told 12 banks on the fourteen-bank top, so
  only the project's bound check catches that mismatch.
- The sign-off's mutant draw puts no mutant in the guard logic; the
  planted changes stand in.
- Setup at SS is +8.2 ps against release 1.4's +31.4 ps.
- Two readers of the DEF (the bank seed's and the spare tool's) and two
  clock branch walks (the port register step's and the clock repair's)
  repeat each other in part; they differ in what they keep and were left
  apart.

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
| `make spare-check`, `make spare-inventory`, `make spare-find` | the spares' share and reach in the routed DEF, the inventory `floorplan/sdp14/spares.csv` (`floorplan/spares.csv` for twelve banks), the nearest free spares of a kind to a point (`KIND=nand2 AT="60 98" COUNT=3`) |
| `make guard-mutants`, `make bench-banks-bad` | 38 changes planted in the LANE_MAP guard (ingress, each lane's busy flag, the top's OR) that the unit benches and the bench's LANE_MAP cases must catch; the bench told the other bank count must stop |
| `make strip-spares-bad`, `make spare-check-bad` | the bad inputs of the spare strip and the spare check |
| `make signoff` | release 2.0: the flow to GDS, the whole sign-off with `signoff/sdp14.toml` and the project's own checks; `SIGNOFF_RECORD=1` renews `runs/signoff.csv`, `SIGNOFF_RELEASE=1` applies the release bars |
| `make signoff-bench12`, `make placed PRODUCT=sdp` | the lock, design and bench checks of the twelve-bank configuration, and its flow through placement |
| `make handoff`, `make pin-order-check` | the views for the chip team from the routed layout (`build/handoff14`, or `build/handoff` with `PRODUCT=sdp`), and the east and west pin orders against the product's tables |

The top-level testbench takes its cases from `+test=`, a list separated by
commas. The cases of a list run one after another in one simulation, each
from a reset of the block and a fresh bench and model, and the run passes
only if every case does. The bench entry of `design14.json` (or
`design.json` for twelve banks) groups the 23 cases into the twelve runs
that the sign-off allows, each with the product's `+num_banks`, and `make
bench` runs exactly those.

Build results go to `build/`, which may be a link to a cache folder. The
flow runs at six threads (`THREADS`), the count at which its results repeat.
