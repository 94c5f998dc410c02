# Odemira-SDP

Odemira-SDP is the SAS wide-port read data pacer of an enterprise SAS SSD
controller. It takes read data from the buffer manager on a 128-bit
AXI4-Stream, stages it in twelve 256 x 64 SRAM banks, schedules 64 tags by
deficit round robin over the connections of two x2 wide ports, and sends SSP
DATA frames with ACK/NAK replay and lane failover on four 32-bit lane ports.
It is one flat ASAP7 block at 1.125 GHz with 21 SRAM macros.

![routed layout of release 1.1, runs record-ring and release-1.1](doc/images/layout.png)

The specification is in `doc/plan.rst` and `doc/interface.rst`, the
integration notes in `doc/integration.rst`, the review of the plan in
`doc/design_review.rst`, the release notes in `doc/release.rst` and the
runs in `runs/`. The picture is the routed layout of release 1.1 (`make
routed-image`, scaled to 560 pixels), with the supply straps hidden.

## Releases

| release | commit | sign-off run | what it is |
|---|---|---|---|
| 1.0 | 46e8ea9 | release-1 | first release |
| 1.1 | 545a113 | release-1.1 | lane queues of 12 entries in a ring; same function, outline and pins as 1.0 |

A release is the commit whose `make signoff SIGNOFF_RELEASE=1`, run in the
project's checkout from an empty build folder, ended in SIGNOFF PASS under
the release bars with the project's own checks passing. The repository
carries no tags: releases are named by commit, and later commits change only
documents and run records. To build release 1.0 again, check its commit out
into a folder of its own (`git worktree add ../sdp-1.0 46e8ea9`), link that
folder's `build/` to an empty folder and run `make signoff` there. Rebuilt
so from commit 46e8ea9 on this machine, its flow gave a routed DEF equal byte
for byte to run release-1's.

## Status

**Release 1.1 is signed off at commit 545a113 (run release-1.1).**
It is a drop-in replacement for release 1.0: the same die, pins, macro
places, abstract LEF and constraints, with a new netlist, GDS, SPEF and
timing models. Figures below are from run release-1.1 unless the row names
another run; release 1.0's are from run release-1 (commit 46e8ea9).

| target | release 1.0 | release 1.1 | 1.1 target | state |
|---|---|---|---|---|
| synthesized cells | 89,449 | 76,983 | 80,000 at most | met |
| flops after synthesis | 27,346 | 25,487 | 25,500 at most | met |
| routed standard-cell area | 17,899 um2 | 16,271 um2 | 16,500 um2 at most | met |
| power, TT, workload | 103.0 mW | 102.44 mW, of which 22.5 mW standard cells | 103.0 mW at most | met |
| setup, SS, func | +6.0 ps | +30.8 ps | +6.0 ps or more | met |
| hold, FF, both modes | +6.7 ps | +7.3 ps | 0 or more | met |
| die, pins | 53,792 um2, committed tables | unchanged (pin order check passes) | unchanged | met |
| frame_cycles, ingress stalls | 262, 0 | 262, 0 | unchanged | met |
| bank read latency | 6 cycles for all banks | 6 cycles (bench at 10, 12, 14 banks) | unchanged | met |
| mutants, locked bench | 28/30, 17/20 | 28 of 30, 16 of 20 | release bars (85%, 70%) | met |
| coverage, lines and branches | 99.6%, 98.7% | 99.6%, 98.7% | 90% | met |
| compare points left to random runs | 34 | 52 | none (aim) | missed |

The specification's targets stay met as in release 1.0, from run
release-1.1: clock at 889 ps with 5% OCV and 27 ps uncertainty, scan shift
at 100 MHz (+554.6 ps), port budgets and port register skew
(17.0 ps, sign-off bound 44.5), layers M2 to M7 for signals, static
IR drop 0.97% against 3%, SLVT share 5.4%, DRC with nothing beyond the
kit's stock markers, router check clean, crossings, gate-level simulation
and the hand-off model check.

Closed in release 1.1:

- The lane queue as a 12-entry ring (plan, Lane queue), with the review cases
  Q1 to Q4 of the design review; the locked top-level testbench passes its
  twelve runs; the queue's unit testbench (eleven cases, a model of its
  contract and release 1.0's queue in lockstep) and the frame builder's unit
  testbench with the same lockstep; the bank latency and four-state benches.
- The two mutants of the locked bench's draw that fall in the new queue (3
  and 109) are caught by the unit testbenches (run record Lane queue ring).
- A post-route ECO stage (`make eco`, in `make finish`), which left the
  release 1.1 layout unchanged.
- The floorplan settings of release 1.0 were kept: the builders' strip
  went from 42.5% to 36.7% cell density and global route overflow from
  26 to 2 edges, so no setting called for a change.
- Landing checks (`make test`): 16.0 minutes on a fresh clone of 545a113 with an empty HOME, alone on the machine (958 s for the checks, 14 passed and the floorplan check a listed miss), against 31.5 for release 1.0; the simulation and layout checks run side by side, and the throughput figure's failing case runs in the simulator that compiles in seconds.
- The release notes' claim that three scheduler registers hold a flag that
  only an assertion reads, and that synthesis keeps them, was wrong: the
  three are the line manager's line conservation count and its reset
  flags, and synthesis drops them, since nothing reads them. Neither netlist
  has them, so no change was needed.

Open:

- The floorplan check of the placed design fails, a listed miss in
  `tb/pending`: the scan stitch after global placement ends chain 3 on the
  reset synchronizer's second stage. The reorder after the clock tree moves
  it off the end, so the routed chains are sound (run record Lane queue
  ring).
- 52 of the sign-off rtl check's 78,275 compare points, bits of the lane
  queues' `waiting` and `started` counts, rest on random cycles rather than
  on a proof (34 in release 1.0). Their five-operand sums now take operands
  through the head and send multiplexers. The project's own equivalence
  check proves the same netlist equal to the RTL.
- Bench time: the twelve runs of the locked bench take 41.3 and 42.8 s one after another on an idle machine (two runs of `make bench` at 545a113), over the 40 s aimed at; the sign-off counts 63 s with runs side by side. The bench is locked, so this stays open.

Noticed and left:

- Control mutants 91, 97 and 102 (102 was 103 in release 1.0's draw) still
  survive, and mutant 6, a skid register's reset value, shows at no output.
- The clock tree and hold repair vary strongly between layouts. A layout of
  the same RTL with the synchronizer stages kept off the chain ends at
  placement (layout-3) had nearly twice the hold buffers, 16,492 um2 and
  102.60 mW, and four port registers over the port skew bound (53.1 ps
  against 44.5), so that stitch rule was withdrawn (run record Lane queue
  ring). The power margin to the 1.1 target is 0.56 mW.
- The setup path that bound release 1.0, from `lane2_tready` to its
  builder's output registers, no longer limits: the worst setup path now has
  +30.8 ps.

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
