# Odemira-SDP

Odemira-SDP is the SAS wide-port read data pacer of an enterprise SAS SSD
controller. It takes read data from the buffer manager on a 128-bit
AXI4-Stream, stages it in SRAM banks, schedules 64 tags by deficit round
robin over the connections of two x2 wide ports, and sends SSP DATA frames
with ACK/NAK replay and lane failover on four 32-bit lane ports. It is one
flat ASAP7 block at 1.125 GHz. The RTL builds two products: Odemira-SDP-14
(fourteen 256 x 64 banks, 23 SRAM macros, release 2.0 and the default) and
Odemira-SDP (twelve banks, 21 macros, releases 1.0 to 1.4).

![routed layout of Odemira-SDP-14, run event-07061c4](doc/images/layout.png)

The specification is in `doc/plan.rst` and `doc/interface.rst`, the
integration notes in `doc/integration.rst`, the review of the plan in
`doc/design_review.rst`, the release notes in `doc/release.rst` and the
runs in `runs/`. The picture is the routed layout of run event-07061c4
(`make routed-image`, scaled to 560 pixels), with the supply straps hidden;
run event-4e98953 at commit 4e98953 signed off the same routed DEF.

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
carries no tags: releases are named by commit.

- `make signoff` builds and signs off Odemira-SDP-14 at the current commit,
  with `signoff/sdp14.toml` (Status, below). `PRODUCT=sdp` on make's
  command line selects the twelve-bank configuration `signoff/sdp.toml` and
  its own build folders. Its lock, design and bench checks pass on the
  current RTL (`make signoff-bench12`). It is not laid out at this commit.
- Release 2.0 is built from commit a945c7d in a folder of its own, as
  below.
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

**Release 2.0 (commit a945c7d, run release-2.0b) is the last release.**
The RTL carries five mends of the connection control and the ingress on
top of it, the last of them to the event path from the ingress to the
scheduler, and its layout is built again from synthesis (run
event-07061c4, `make signoff SIGNOFF_RECORD=1` at commit 07061c4 in the
project's checkout, six threads, from an empty build folder). Run
event-4e98953 (the same at commit 4e98953, on that build folder, where the
flow redid only the GDS merge, so the routed DEF is event-07061c4's,
SHA-256 e63c4170...ca9395ec) ended SIGNOFF OPEN for `sdp14`: 27 checks
passed, and the one open, the size check, stands in `tb/pending`. Every
project check of `make signoff` passed, with the throughput figure counted
from `connN_opened` a listed miss. The items open are the size check and
that figure. The release bars allow nothing open, so this commit is not a
release. Figures are from run event-4e98953 unless the row names another
run, and release 2.0's from run release-2.0b. The mends and their runs are
in `runs/sdp14-mends.rst` and `runs/event-path.rst`.

| target | release 2.0 | commit 4e98953 | target | state |
|---|---|---|---|---|
| setup, SS, func, OCV, 27 ps uncertainty | +8.2 ps | +8.6 ps | 0 or more | met |
| hold, FF, func and shift | +4.5 ps | +3.7 ps | 0 or more | met |
| die | 234.90 um square, 55,178 um2 | same outline | square, in the band 54,500 to 56,100 um2 | met |
| pins | committed orders | pin order check passes | committed orders | met |
| SRAM macros | 23 | 23 | 14 banks, 8 frame buffers, context | met |
| SLVT share | 3.8% | 9.3% | 25% at most | met |
| static IR drop, worst rail | 1.24% | 1.16% | 3% at most | met |
| power, TT, workload | 112.06 mW | 112.88 mW | reported against 1.4's 102.15 mW | reported |
| bank latency | 6 cycles, all 14 banks | 6 cycles, all 14 banks (bench); worst routed stage 233.2 ps of slack (crossbar select, bank 1) | 6 at most, identical | met |
| synthesized cells, buffers and ties aside | 79,179 | 78,587 (78,929 in all) | 1.5 x the planned 52,000, 78,000 at most | missed |
| frame_cycles, ingress stalls | 262, 0 | 262, 0 | 262, 0 | met |
| frame_cycles counted from `connN_opened`, less the 4-cycle start | 291 | 295 | 262 | missed |
| rules bench, 9 cases at 14 and at 12 banks | 0 of 9 | 9 of 9 at both | all | met |
| top-level bench runs | 12 of 12 | 12 of 12 at 14 banks, 12 of 12 at 12 banks (`make signoff-bench12`) | all | met |
| spares | 1.27%, 26.5 um reach | 1.27%, 26.1 um reach | about 1.3%, release 1.3's reach of 26.0 um, 30 um at most | share met, reach within 30 um and 0.1 um over release 1.3's |
| port register skew, SS | 25.0 ps | 30.9 ps | sign-off bound 44.45 ps; 20 ps aim | bound met, aim missed |
| mutants, all and control | 28 of 30, 16 of 20 | 27 of 30, 15 of 20 | 85%, 70% | met |
| lines and branches covered | 99.7%, 98.9% | 99.3%, 98.0% | 90% | met |
| router check, DRC | clean, stock markers only | clean | clean | met |
| landing checks | 8.5 min, 21 checks | 8.0 min on a fresh clone of fe31a65 with an empty HOME: 26 passed, 1 listed miss (figure-opened) | 20 min at most | met |
| bench time | 43 s | 48 s | 40 s (aim) | missed |
| compare points left to random cycles | 57 | 57 | none (aim) | missed |

The specification's other targets stay met in run event-4e98953: clock at
889 ps, scan shift at 100 MHz through eight chains, port budgets, layers M2
to M7 for signals, crossings, gate-level simulation of all twelve runs on
the synthesized and final netlists, the four-state check and the hand-off
model check.

Closed after release 2.0:

- A CONNECT_LIMIT of 1 lets the first frame of each connection through, as
  MAX_BURST does.
- A lane stops dispatch while it holds any frame of another initiator, a
  frame moved from the other lane lands behind those committed to the lane,
  and a connection opened to frames to be sent again dispatches under the
  fill lead, so no connection idles between frames for a frame being filled
  (the resend after a NAK aside, as the interface says).
- A lane at its frame caps neither opens for new frames nor holds open a
  connection with nothing left to send.
- The ingress takes a beat every cycle behind TAG_ABORTs and dropped DATA
  packets: an abort takes effect at once and its flush waits in turn, and
  the line manager takes the ingress's line returns first.
- No event of the path from the ingress to the scheduler waits, so the
  ingress takes a beat every cycle in any run of one-beat packets, also
  while connections open and dispatch (`runs/event-path.rst`).
- The rules bench checks each of those rules at the pins (`make rules`,
  both bank counts) and fails on release 2.0's RTL (`make rules-r20`).
- The interface settles the open points of the bank count, the inputs
  without a pin flop, ignored CONFIG bits, credits of a packet whose last
  beat is empty, repeated aborts, the fall of `laneN_tvalid`, CHANGING DATA
  POINTER, the opening rules, back-off through a failure, the time to
  `connN_open` and to the first dword, and the response window's effect on
  throughput.
- The size check uses the specification's planned cell counts (50,000 at
  twelve banks, 52,000 at fourteen). Both configurations miss it (below).
- The scripts and patches of ECO 1 (run at commit ae75409) and ECO 2 (run at
  commit 54419d0) are back in the tree under `eco/` and `tools/eco/`,
  outside the build and the landing checks.
- The flow restarts a stage when the content of its inputs changes, not
  their dates (commit 31540db). Synthesis and the placed and routed views
  are still judged by date.

Open:

- Synthesized size: 78,587 cells, buffers and ties aside, at fourteen banks
  (run event-4e98953) and 76,587 at twelve (`make synth PRODUCT=sdp` and the
  sign-off's size check at commit 4e98953), over 1.5 times the planned
  52,000 and 50,000. The synthesis keeps every register that the sign-off's
  rtl check compares (about 5% more cells). Listed in `tb/pending`.
- Throughput counted from `connN_opened`: 295 cycles per 1,024-byte frame
  against 262 (`make figure-opened`). A lane dispatches and fills the first
  frame of a connection after `connN_opened`, about 168 cycles per
  connection on average in the workload, and the lane with the most
  connections sets the figure. A lane that filled the frame before
  `connN_open` met 262 but failed five cases of the top-level bench
  (`runs/sdp14-mends.rst`). Listed in `tb/pending`.
- Port register skew: 30.9 ps at sign-off, under the bound of 44.45 ps but
  over the aim of 20 ps. The port register step times on placement
  parasitics, so what routing moves after it is not seen, and it leaves out
  the first and last register of each scan chain, which the sign-off counts
  (`runs/event-path.rst`, trial).
- Bench time and compare points left to random cycles, as in the table.
- Surviving mutants: of the eight mutants that the top-level bench leaves
  alive (run event-07061c4), planted one at a time in the RTL (`make
  survivors`), the rules bench catches four (the send stop after a moved
  frame, a tag's received flag through an assertion of the block, the fence
  after a moved frame and the NAK flag's clear). The other four need tests
  of their own: the CHANGING DATA POINTER bit after a resend, the output
  register's reset value, the opening choice's bound-lane test and the open
  to frames to be sent again.
- The twelve-bank configuration is not laid out at this commit. Its lock,
  design and bench checks run in the landing checks.

Noticed and left:

- TAG_ABORTs taken together are carried out in turn, so a frame parked on a
  failed lane is judged when its abort is carried out, and is sent if a lane
  of its port has come up by then. The interface says so.
- A lane can still open to a new initiator while the other lane of its port
  has frames to move to it. The moved frames then stop dispatch and the
  connection closes, sometimes with no dword (29 of 366 connections at 14
  banks and 23 of 361 at 12 banks in the rules bench's random case ended
  without a dword, lane failures and remote closes among the causes).
- After a move, a lane dispatches nothing more in that connection, which
  costs an extra connection after a failure.
- The frame cap flag is one cycle late, so a connection can close one cycle
  early when the port holds exactly eleven frames.
- A long unbroken stream of one-beat dropped DATA packets holds back
  flushes and ACK releases while it lasts, since the ingress's line returns
  go first.
- The rules bench's moved_first rule expects the lower-numbered lane to take
  the frames when both lanes of a port come up in the same cycle, where the
  block keeps them on the lane that holds them. The default seed does not
  meet that case.
- The order-driven bank seed gives back the ring that it reads, and the
  clock tree builder gives very different trees for small changes of the
  placed design (runs/sdp14.rst).
- The locked bench passes when told 12 banks on the fourteen-bank top, so
  only the project's bound check catches that mismatch.
- The sign-off's mutant draw puts no mutant in the guard logic; the planted
  changes stand in.
- The archived ECO scripts repeat each other and the current flow in part
  (the duplicates tool lists them), two readers of the DEF and two clock
  branch walks of the flow repeat each other in part, and so do the
  ingress's event queue and its append queue, two shift queues of the same
  form (the other pairs that the tool finds against commit a71c9d1 are
  lists of declarations alike in shape).
- Since no event waits, each of the two event queues, the ingress's and
  the scheduler's, never holds more than one event. A trial with one
  register on each side saved about 240 cells, but its layouts failed the
  sign-off on the port register clocks (`runs/event-path.rst`).
- The scheduler holds back every commit of a tag while any frame of the
  tag appends, also when the frame that the commit would send is whole.
  The trial's check by counts of frames staged and shown left the
  workload's figures as they were.
- The port register step's second pass, after hold repair, leaves groups
  outside its 10 ps window without stopping the flow. In the trial's
  layouts it left 12 and 13 groups, up to 48 ps from the mean on placement
  parasitics, and one of them failed setup at sign-off.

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
| `make rules`, `make rules12`, `make rules-r20`, `make rules-bad` | the rules bench of connection control and ingress at 14 and 12 banks (`RULES_RTL` picks another rtl folder), the same cases failing on release 2.0's RTL, and each other rule failing once on a planted fault |
| `make figure-opened`, `make figure-opened-bad` | the workload's frame_cycles counted from `connN_opened` against 262, and the same script failing on release 2.0's workload |
| `make survivors` | the sign-off's surviving mutants planted one at a time against the rules bench |
| `make signoff` | the flow to GDS, the whole sign-off with `signoff/sdp14.toml` and the project's own checks; `SIGNOFF_RECORD=1` renews `runs/signoff.csv`, `SIGNOFF_RELEASE=1` applies the release bars |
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
