Odemira-SDP releases
====================

======= ========= ============= ==================================================
release commit    sign-off run  change
======= ========= ============= ==================================================
1.0     46e8ea9   release-1     first release
1.1     545a113   release-1.1   lane queues of 12 entries in a ring, smaller block,
                                same function, outline and pins
1.2     ae75409   release-1.2   ECO 1 on release 1.1's layout: LANE_MAP writes
                                refused while a tag is live
1.3     4c445ab   release-1.3   release 1.2's function laid out again with spare
                                cells, for metal-only changes
1.4     54419d0   release-1.4   ECO 2, metal-only on release 1.3: LANE_MAP writes
                                also refused while a connection counts
2.0     a945c7d   release-2.0b  Odemira-SDP-14: fourteen banks on an outline of
                                its own, release 1.4's function in its RTL
======= ========= ============= ==================================================

Each release is the commit whose whole sign-off, ``make signoff
SIGNOFF_RELEASE=1`` in the project's checkout from an empty build folder,
ended in **SIGNOFF PASS** under the release bars with nothing open. The
repository carries no tags, so releases are named by commit. Later commits
change only the documents and the run records, unless this note says
otherwise.

Release 2.0
-----------

Release 2.0 is Odemira-SDP-14, the fourteen-bank product of the RTL. Its
staging buffer holds 28 KB in fourteen 256 x 64 banks (112 lines), so the
block has 23 SRAM macros, and it is laid out on an outline of its own. Its
function is release 1.4's, with both LANE_MAP guards written as ordinary
RTL. It is commit a945c7d, signed off by run release-2.0b (``make signoff
SIGNOFF_RELEASE=1`` in the project's checkout from an empty build folder,
alone on the machine at six threads), which ended in **SIGNOFF PASS** for
``sdp14`` under the release bars, with every project check passing. Its
routed DEF equals that of run record-2.0b, whose figures the table gives;
the release run's own figures are the same.

What differs from release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Function at the pins: none. The ports, their order, the protocol, the
  configuration packets and the throughput (262 cycles a frame, no ingress
  stall) are release 1.4's. The block holds 112 staging lines, so it
  returns 112 line credits after reset (``crd_init``), against 96.
- Outline: 234.90 um square (55,178 um2), against 231.93 um (53,792 um2).
  The core side is 232.74 um.
- Pins: the same order on the same edges and layers, placed on the new
  edges by the same rules. East pins move 0.3 to 2.6 um along the edge
  and 2.97 um out with it, west pins 1.5 um along the edge (routed pin
  tables of both products). The positions are in
  ``floorplan/sdp14/pin_order_east.csv`` and ``pin_order_west.csv``.
- Macros: 14 ``fakeram_256x64`` banks (``g_bank[0]`` to ``g_bank[13]``), 8
  ``fakeram7_128x64`` frame buffers and one ``fakeregfile_64x64``.
- Power: 112.06 mW with the workload at TT, +9.91 mW over release 1.4's
  102.15 mW. The two more banks account for about 8.1 mW of it (2 x 4.03
  mW), and the rest is the larger clock tree and the longer wires.
- Abstract LEF: new (outline, pins, obstructions). The cell is still
  ``sdp_top``, and the two products' views are written to different folders
  (integration notes, Hand-off views).
- SDCs: the same files for both modes. Budgets count from the clock's mean
  insertion delay, which the integration notes give for this layout.
- The clock tree stage places the port registers in two passes, and the
  scan reorder no longer moves a buffer that feeds logic (run record
  Odemira-SDP-14 layout).

Figures
~~~~~~~

============================  =====================  =====================  =============================
figure                        release-1.4            record-2.0b            2.0 target
============================  =====================  =====================  =============================
banks, SRAM macros            12, 21                 14, 23                 14, 23
die                           231.93 um, 53,792 um2  234.90 um, 55,178 um2  square, 54,500 to 56,100 um2
setup slack, SS, func         +31.4 ps               +8.2 ps                0 or more
hold slack, FF, both modes    +5.5 ps                +4.5 ps                0 or more
power, TT, workload           102.15 mW              112.06 mW              reported
port register skew, SS        30.7 ps                25.0 ps                44.45 ps (bound), 20 ps (aim)
frame_cycles, ingress stalls  262, 0                 262, 0                 262, 0
bank latency                  6 cycles               6 cycles, 14 banks     6 at most, equal
SLVT share, static IR drop    9.0%, 1.14%            3.8%, 1.24%            25%, 3% at most
spares, share and reach       1.32%, 26.0 um         1.27%, 26.5 um         about 1.3%, 26.0 um
mutants, all and control      28 of 30, 16 of 20     28 of 30, 16 of 20     85%, 70%
lines and branches covered    99.7%, 98.9%           99.7%, 98.9%           90%
============================  =====================  =====================  =============================

What the chip team replaces
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Everything of the block: GDS, abstract LEF, netlist, SPEF, the timing
models at SS, TT and FF, and the supply budget. The SDC files are the same.
The floorplan of the chip must take the larger outline and the new pin
positions, and the chip's clock tree the new mean insertion delay.

After the release, commit 31540db changed how the flow decides to restart
a stage (by content instead of dates); a flow from an empty build folder at
that commit gave release 2.0's routed DEF byte for byte.

Known limits
~~~~~~~~~~~~

Setup slack at SS is +8.2 ps, less than release 1.4's +31.4 ps. The port
register skew is 25.0 ps, under the sign-off's bound and over the aim of 20 ps. The bench
time is over the 40 s aimed at (43 s by the sign-off in run release-2.0b), and
57 compare points of the rtl check rest on random cycles. The
twelve-bank configuration shares the RTL and the flow and passes its lock,
design and bench checks, but it is not signed off at this commit.

Release 1.4
-----------

Release 1.4 is release 1.3's routed layout with ECO 2, a metal-only change
made of spare cells: the block also refuses a LANE_MAP write while a lane's
connection is being opened, open or being closed. It is commit 54419d0,
signed off by run release-1.4 (``make signoff SIGNOFF_RELEASE=1`` in the
project's checkout from an empty build folder, alone on the machine at six
threads), which rebuilt release 1.3, applied ECO 2 and ended in **SIGNOFF
PASS** for ``sdp_eco2`` under the release bars, with ``frozen`` holding the
base layers and every project check passing.

What changed
~~~~~~~~~~~~

- At the pins: a LANE_MAP beat taken from the cycle before a lane's
  ``connN_open`` through the cycle after the ``connN_rejected`` or
  ``connN_closed`` that ends its connection (or the cycle after
  ``laneN_up`` first reads low) is refused and counted once in
  ``crd_drops``; the other writes of its packet take effect (interface,
  Configuration registers). A write right after the last tag's pulse is
  therefore refused while the last connection still closes. The
  interface also states two port-layer rules that release 1.3 already
  relied on (``connN_closed`` after ``connN_opened``, and no answer to an
  open that reaches the pins just after ``laneN_up`` fell).
- In the layout: 21 spare cells (15 gates, 6 buffers) in 12 clusters
  took the change, and 67 nets were routed again. No cell was added,
  removed, resized or moved, fill included; no flop, clock or scan chain
  changed. M1 to M7 and V1 to V6 changed; M8, M9, V7 and V8 did not.
- The review of the change added C1 to C6 to the design review.

Figures
~~~~~~~

==================================  ==================  ==================  ==================
figure                              release-1.3         release-1.4         1.4 target
==================================  ==================  ==================  ==================
cells added, removed, resized,      -                   0                   0 (base layers
moved                                                                       kept)
nets rerouted, spares taken         -                   67, 21              1,000 at most;
                                                                            the plan's 62, 21
setup slack, SS, func               +30.5 ps            +31.4 ps            +10 ps or more
hold slack, FF, both modes          +5.5 ps             +5.5 ps             0 or more
power, TT, workload                 102.14 mW           102.15 mW           103.0 mW at most
port register skew, SS              30.7 ps             30.7 ps             44.45 ps (bound)
die, pins, pin order, LEF, SDCs     53,792 um2          unchanged           unchanged
frame_cycles, ingress stalls        262, 0              262, 0              unchanged
bank latency                        6 cycles            6 cycles            unchanged
SLVT share, static IR drop          9.0%, 1.14%         9.0%, 1.14%         25%, 3% at most
mutants, all and control            28 of 30, 16 of 20  28 of 30, 16 of 20  85%, 70%
lines and branches covered          99.6%, 98.7%        99.7%, 98.9%        90%
==================================  ==================  ==================  ==================

What the chip team replaces
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The masks of M1 to M7 and of the vias V1 to V6, the netlist, the SPEF and
the timing models (SS, TT, FF). The base layers, M8, M9, V7 and V8, the
abstract LEF (byte for byte release 1.3's) and the SDCs of both modes stay.
The clock tree is unchanged, so the block's clock insertion delay is
release 1.3's.

Known limits
~~~~~~~~~~~~

A buffer manager that writes LANE_MAP right after the last tag's pulse, as
releases 1.2 and 1.3 allowed, now sees the write refused while the last
connection closes, and learns it from ``crd_drops`` on a quiet stream
(design review C1). The lanes' state flops lost up to 26 ps of setup to the
change's loads (lane 3's ``state[2]``, on the router's extraction), and
their paths are now the block's worst at the router's count. The bench time
is over the 40 s aimed at again: 54.1 s by the sign-off in run
release-1.4 (39.9 s in release-1.3, 73 s in a release 1.3 run on another
machine). The compare points that the rtl check leaves to random cycles
fell from 55 to 48, not to none. The port register skew stays at 30.7 ps.

Release 1.3
-----------

Release 1.3 is release 1.2's function laid out again on release 1.2's
frame, with spare cells spread over the standard-cell area, so that the
next fix can be made in the metal layers alone. It is commit 4c445ab, signed
off by run release-1.3 (``make signoff SIGNOFF_RELEASE=1`` in the project's
checkout from an empty build folder, alone on the machine at six threads),
which ended in **SIGNOFF PASS** under the release bars with every project
check passing, the floorplan check of the placed design among them.

What changed
~~~~~~~~~~~~

- Nothing at the pins. The RTL and testbench are release 1.2's, now in the
  tree rather than as patches.
- 79 clusters of 21 spare cells (three scan flops, 17 gates, a tie-low)
  stand on a 26 um grid: 1,659 cells, 215 um2, 1.3% of the standard-cell
  area, and every standard cell within 26 um of a cluster. The spare flops
  sit on the scan chains and on ungated clock leaves within 10 ps of the
  mean clock arrival. ``floorplan/spares.csv`` lists them, and the
  integration notes say how a metal-only change uses them.
- The block was placed and routed again. The scan stitch at placement keeps
  both reset synchronizer stages off every chain end, the port register
  step builds the clock leaves its registers need, the clock tree's leaves
  aim at 45 ps of slew, and hold repair adds buffers only where an end
  misses its margin.
- The review of the change added P1 to P11 to the design review.

Figures
~~~~~~~

==================================  ==================  ==================  ==================
figure                              release-1.2         release-1.3         1.3 target
==================================  ==================  ==================  ==================
setup slack, SS, func               +31.1 ps            +30.5 ps            +10 ps or more
hold slack, FF, both modes          +7.3 ps             +5.5 ps             0 or more
power, TT, workload                 102.45 mW           102.14 mW           103.0 mW at most
routed standard-cell area           16,276 um2          16,337 um2          16,700 um2 at most
spare cells, share and reach        none                1.32%, 26.0 um      1 to 2%, 30 um
port register skew, SS              17.0 ps             30.7 ps             44.45 ps (bound)
die, pins, macro places, LEF        53,792 um2          unchanged           unchanged
frame_cycles, ingress stalls        262, 0              262, 0              unchanged
bank latency                        6 cycles            6 cycles            unchanged
SLVT share, static IR drop          5.4%, 0.97%         9.0%, 1.14%         25%, 3% at most
mutants, all and control            28 of 30, 16 of 20  28 of 30, 16 of 20  85%, 70%
lines and branches covered          99.6%, 98.7%        99.6%, 98.7%        90%
==================================  ==================  ==================  ==================

What the chip team replaces
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The netlist, GDS, SPEF and timing models (SS, TT, FF) are new. The abstract
LEF is byte for byte release 1.2's, and so are the SDCs of both modes, so
the floorplan and the constraints at the top stay as they are. The pin
tables match the layout unchanged. The block's mean clock insertion delay
changed (integration notes, Clock), which the chip's clock tree must follow.

Known limits
~~~~~~~~~~~~

Release 1.2's open items stand but one: the compare points that the
sign-off's rtl check leaves to random cycles (55, against 54). The bench
time is under the 40 s aimed at: 39.9 s by the sign-off in run release-1.3
and 26.3 s one after another on an idle machine. The floorplan check of the placed design, a listed miss
since release 1.1, now passes. No metal-only change has yet been made on the
spares. The port register skew at sign-off rose from 17.0 to 30.7 ps, within
the bound of 44.45 ps: the port register step holds its 10 ps window on
placement parasitics, and the repairs and routing after it moved some
registers further. The worst stage of the bank read path, routed at SS, is
231.8 ps (188.5 ps in release 1.2), within the cycle.

Release 1.2
-----------

Release 1.2 is release 1.1 with ECO 1 applied to its routed layout. It is
commit ae75409, signed off by run release-1.2 (``make signoff
SIGNOFF_RELEASE=1`` in the project's checkout from an empty build folder,
alone on the machine at six threads), which rebuilt release 1.1, applied the
ECO and ended in **SIGNOFF PASS** for ``signoff/sdp_eco1.toml`` under the
release bars, with the ``frozen`` check and every project check passing.

What changed
~~~~~~~~~~~~

- A LANE_MAP write whose beat is taken at the pins while a tag is live, or
  in the cycle of the last live tag's ``crd_tag_done`` pulse, is refused
  and counted once in ``crd_drops`` (interface, Configuration registers).
  Release 1.1 applies such a write. Nothing else at the pins changes.
- The netlist gains 37 cells in the ingress region: three scan flops, 32
  gates and two scan link buffers. No cell of release 1.1 was moved,
  resized or removed, 136 nets were routed again, and die, pins, macro
  places, the abstract LEF and the SDCs are release 1.1's.
- The ECO is a script on release 1.1's database (``make eco1``), with the
  RTL and test changes as patches in ``eco/``. The committed RTL, testbench
  and flow still rebuild release 1.1 (``make signoff-r11`` signs it off).
- The review of the change added E1 to E6 to the design review.

Figures
~~~~~~~

==================================  ==================  ==================  ==================
figure                              release-1.1         release-1.2         1.2 target
==================================  ==================  ==================  ==================
cells added, removed, moved         \-                  37, 0, 0            200 at most; 0 moved
nets rerouted                       \-                  136                 1,000 at most
routed standard-cell area           16,271 um2          16,276 um2
power, TT, workload                 102.44 mW           102.45 mW           103.0 mW at most
setup slack, SS, func               +30.8 ps            +31.1 ps            +6.0 ps or more
hold slack, FF, both modes          +7.3 ps             +7.3 ps             0 or more
die, pins, LEF                      53,792 um2          unchanged           unchanged
frame_cycles, ingress stalls        262, 0              262, 0              unchanged
bank latency                        6 cycles            6 cycles            unchanged
mutants, all and control            28 of 30, 16 of 20  28 of 30, 16 of 20  85%, 70%
lines and branches covered          99.6%, 98.7%        99.6%, 98.7%        90%
==================================  ==================  ==================  ==================

What the chip team replaces
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The netlist, GDS, SPEF and timing models (SS, TT, FF) are new. The abstract
LEF is byte for byte release 1.1's, and so are the SDCs of both modes, so
the floorplan and the constraints at the top stay as they are. The pin
tables match the layout unchanged. Firmware that writes LANE_MAP only while
no tag is live sees no difference.

Known limits
~~~~~~~~~~~~

Release 1.1's open items stand: the floorplan check of the placed design
(a listed miss), the compare points that the sign-off's rtl check leaves to
random cycles (54, against 52), and the bench time (the twelve runs of the
patched bench take about 38 to 42 s one after another, over the 40 s aimed
at). One new scan link runs 193 um across the block, buffered at both ends,
because the one chain with room for a flop runs there.

Release 1.1
-----------

Release 1.1 is commit 545a113, signed off by run release-1.1 (``make
signoff SIGNOFF_RELEASE=1`` in the project's checkout from an empty build
folder, alone on the machine at six threads), which ended in **SIGNOFF
PASS** under the release bars with every project check passing.

What changed
~~~~~~~~~~~~

- Each lane queue holds 12 entries, the most that the dispatch caps allow,
  in a ring with head, send and fill pointers (plan, Lane queue). Entries no
  longer shift at each pop, and the four entries that were never loaded are
  gone. The queue's function at its ports is release 1.0's, with two
  differences that no pin can see: both readies fall at 12 entries, where
  no request can be pending, and the serializer's cdp read leaves out the
  mark of a rewind cycle, in which no frame starts.
- The review of the ring added cases Q1 to Q4 to the design review.
- The layout flow gained a post-route ECO stage. It found nothing to repair
  in this layout.
- The floorplan, pins, macro places, constraints and flow settings are
  release 1.0's.

Figures
~~~~~~~

================================  ==================  ==================  ==================
figure                            release-1 (1.0)     release-1.1         1.1 target
================================  ==================  ==================  ==================
synthesized cells                 89,449              76,983              80,000 at most
flops after synthesis             27,346              25,487              25,500 at most
placed cells, utilization         104,020, 56.2%      88,990, 53.1%
routed standard-cell area         17,899 um2          16,271 um2          16,500 um2 at most
power, TT, workload               103.0 mW            102.44 mW           103.0 mW at most
standard-cell part of the power   23.0 mW             22.5 mW
setup slack, SS, func             +6.0 ps             +30.8 ps            +6.0 ps or more
setup slack, SS, shift            +556 ps             +554.6 ps
hold slack, FF, both modes        +6.7 ps             +7.3 ps             0 or more
port register skew, SS            25.6 ps             17.0 ps
static IR drop, worst rail        0.84%               0.97%               3%
die                               53,792 um2          53,792 um2          unchanged
frame_cycles, ingress stalls      262, 0              262, 0              unchanged
lines and branches covered        99.6%, 98.7%        99.6%, 98.7%        90%
mutants, all and control          28 of 30, 17 of 20  28 of 30, 16 of 20  85%, 70%
SLVT share                        2.3%                5.4%                25%
================================  ==================  ==================  ==================

What the chip team must update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline, pins and abstract are release 1.0's: ``make handoff`` wrote a
``sdp_top.lef`` equal byte for byte to release 1.0's, and the same SDCs of
``func`` and ``shift``. The east and west pin tables are unchanged and the
pin order check passes. The chip team replaces:

- the timing models at SS, TT and FF (``sdp_top_SS.lib``, ``_TT``, ``_FF``);
- the netlist (``sdp_top.v``) and the parasitics (``sdp_top.spef``);
- the GDS (``sdp_top.gds``), whose cell placement and routing are new.

The block's mean clock insertion delay changed by a few picoseconds (integration
notes, Clock), which the chip's tree balancing should take from the new
models. Nothing at the pins or in the protocol changed, so the link and port
layers and the buffer manager need no change.

Known limits of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The SRAM timing views are typical only, as in release 1.0.
- 52 compare points of the sign-off's netlist-to-RTL check, bits of the
  lane queues' ``waiting`` and ``started`` counts, rest on random cycles
  rather than on a proof (34 in release 1.0). The project's own equivalence
  check proves the netlist equal to the RTL.
- The power margin to the 1.1 target is 0.56 mW. The clock tree and
  the hold buffering vary from one layout to the next: a layout with
  another scan stitch had twice the hold buffers and missed the port
  register skew (run record Lane queue ring).
- The kit has no LVS deck, so LVS traces the pins only.
- The scan stitch after global placement ends chain 3 on the reset
  synchronizer's second stage, so the project's floorplan check of the
  placed design fails (listed in ``tb/pending``). The reorder after the
  clock tree moves it off the end, and the routed chains shift correctly.
- The twelve runs of the locked bench take 41.3 to 42.8 s one after
  another on an idle machine, over the 40 s that the sign-off aims at. It
  notes this and passes.

Release 1.0
-----------

Release 1.0 is commit 46e8ea9. Its whole sign-off, run
release-1, ended in **SIGNOFF PASS** under the release bars, with nothing
open. The run was ``make signoff SIGNOFF_RELEASE=1`` in the project's
checkout, from an empty build folder, at six threads. It built the layout
from synthesis onwards, ran every check of the sign-off command, and then
the project's own checks, which all passed.

The RTL, constraints and layout scripts are those of run signoff-final
(commit 8354237), apart from a corrected comment in the shift constraints,
and the routed DEF of release-1 is identical to that
run's. Since then, the specification's macro power was corrected, and the
testbench carries every case in the twelve runs that the sign-off counts at
a release.

To build release 1.0 again, check out its commit into a folder of its own
(``git worktree add ../sdp-1.0 46e8ea9``), link its ``build/`` to an empty
folder and run ``make signoff`` there. Its flow, checks and sign-off
configuration are all in that commit. Rebuilt so on the machine of release
1.1, its flow gave a routed DEF equal byte for byte to run release-1's.

Results of release 1.0
~~~~~~~~~~~~~~~~~~~~~~

================================  ==================  ============================
figure                            release-1           limit or target
================================  ==================  ============================
setup slack, SS, func             +6.0 ps             0 or more (27 ps, 5% OCV)
setup slack, SS, shift            +556 ps             0 or more
hold slack, FF, both modes        +6.7 ps             0 or more (8 ps)
port register skew, SS            25.6 ps             44.5 ps (plan: 30 ps)
die                               53,792 um2          53,600 to 53,800 um2
synthesized cells                 89,449              100,000 at most
power, TT, workload               103.0 mW
static IR drop, VDD and VSS       0.80%, 0.84%        3%
frame_cycles, ingress stalls      262, 0              262, 0
lines and branches covered        99.6%, 98.7%        90%
mutants, all and control          28 of 30, 17 of 20  85%, 70%
SLVT share                        2.3%                25%
worst bank read hop at SS         +180 ps             0 or more
================================  ==================  ============================

Every macro carries at least its specified power: the banks 4.00 to
4.06 mW, the frame buffers 3.17 to 3.20 mW and the context macro 6.19 mW.
DRC shows nothing beyond the kit's stock markers, and the router's check
shows no violation.

The project's own checks of release-1:

- Scan shift through all eight chains of the final netlist.
- The four-state reset check.
- The SLVT share, 2.3% of the routed cells.
- The bank latency bench at 10, 12 and 14 banks, six cycles for every bank.
- The east and west pin orders against the routed layout.
- The model check of the hand-off views, every arc of the SS, TT and FF
  models within 0.43 ps of full timing.

Hand-off of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` built these from the layout of release-1:

- the GDS and the abstract LEF;
- Liberty timing models at SS, TT and FF, each written in a session of its
  own;
- the netlist, the SPEF and the SDCs of both modes.

The integration notes say how to use them, with the pin orders and the
per-bank read path report.

Known limits of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The SRAM timing views are typical only, so every path through a macro is
  an estimate, derated by 10% at each corner.
- The setup margin at SS is about 6 ps, on the paths from ``laneN_tready``
  to the enables of about 70 registers of the frame builder's output
  stage.
- The block has about 89,000 cells after synthesis, against a first
  estimate of 50,000. The lane queues hold 8,488 of the 27,346 flops, and
  each of their bits carries the shift, append and import select. The
  per-tag tables of the scheduler and the ingress are also larger than
  estimated (runs, Cells and flops by unit).
- The dispatch caps let a lane pair hold 12 frames, so entries 12 to 15 of
  each 16-entry lane queue are never loaded. A mutant on one of them
  survives for that reason.
- This note said that three registers of the scheduler hold a flag that
  only an assertion reads, and that synthesis keeps them. Both were wrong.
  The three are the line manager's line conservation count and its two
  reset flags, and synthesis drops them, since nothing in the design reads
  them. Neither netlist holds them.
- The kit has no LVS deck, so LVS traces the pins only.
- The twelve bench runs take 41.7 s together on an idle machine, over the
  40 s that the sign-off aims at. It notes this and passes.
- Two mutants of the sign-off's draw cannot show at any output, and three
  control mutants survive (run records, One testbench for every case).
