ECO 1 run record
================

Release 1.2 is commit ae75409, signed off by run release-1.2: ``make signoff
SIGNOFF_RELEASE=1`` in the project's checkout with ``build/`` linked to a new
empty folder, alone on the machine at six threads. It rebuilt release 1.1,
applied ECO 1, signed off the ECO'd layout with ``signoff/sdp_eco1.toml``
under the release bars and ran the project's checks on it. The whole make
took 35.5 minutes and ended with status 0.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        15 of 15 items passed, 211 s
    PASS  equiv        6 of 6 items passed, 362 s
    PASS  electrical   13 of 13 items passed, 390 s
    PASS  slack        36 of 36 items passed, 410 s
    PASS  frozen       4 of 4 items passed, 427 s
    PASS  rtl          7 of 7 items passed, 1391 s
    PASS  mutants      2 of 2 items passed, 1614 s
    PASS  ir           2 of 2 items passed, 1619 s
    PASS  goals        18 of 18 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=16276 power_mw=102.45 setup_slack_ns=0.031074 hold_slack_ns=0.007272 ...
    SIGNOFF PASS sdp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``frozen`` figures were cells_added 37, cells_removed 0, cells_resized 0,
cells_moved 0 and nets_rerouted 136, and every project check passed (scan
shift, four-state check, SLVT 5.4%, bank latency at 10, 12 and 14 banks with
the worst routed stage at 188.5 ps, pin orders, the model check within
0.52 ps, and the hand-off LEF equal to release 1.1's byte for byte). Its
routed DEF equals run record-eco1's byte for byte, and the record check held
17 figures within 2% of that run's.

The change
----------

ECO 1 makes release 1.2: the block refuses a LANE_MAP write whose beat is
taken while a tag is live, and counts it in ``crd_drops`` (plan, ECO 1:
LANE_MAP guard). Only ``sdp_ingress`` changes. Three registers record a
``crd_tag_done`` pulse of any tag for the beats held in the pin and skid
registers and at lookup, and a live LANE_MAP write is passed to the
configuration registers as the refused value 3.

The change is applied to release 1.1's routed database as a script, and the
committed RTL, testbench and flow of release 1.1 stay as they are:

- ``make eco1-source`` copies the project to ``build/eco1`` and applies the
  patches of ``eco/`` without fuzz (RTL, reference model and top-level
  bench with ``design.json``, ingress unit bench).
- ``make eco1-synth`` synthesizes the patched RTL in the copy with release
  1.1's script and settings: 77,097 cells against 76,983.
- ``make eco1-patch`` runs ``eco/netlist_patch.py`` on release 1.1's routed
  netlist and that synthesis. Both are simulated in function mode from the
  same named random values (8,192 vectors). Two ends change
  (``cfg_wr_data[0]`` and ``[1]``) and three registers are new, and their
  logic is copied from the synthesis down to 80 nets that the layout
  already has. No old logic falls dead.
- ``make eco1`` runs ``flow/eco1.tcl`` on a copy of release 1.1's
  ``6_final.odb``, then the post-route ECO stage (``flow/eco.tcl``, margins
  5 ps setup and 6 ps hold), the finish with fill and GDS, and the routed
  DEF.

Release 1.1 rebuilt
-------------------

The build folder of run release-1.1 was not kept, so its routed DEF could
not be compared directly. ``make routed`` at 4586a34 rebuilt release 1.1
from a clean build folder (SHA-256 of the routed DEF
``173eb3204a535cf5...d3d9e3``). Its sign-off (run r11, ``signoff run
signoff/sdp.toml``) gave all 15 recorded figures of run record-ring equal to
the precision of ``runs/signoff.csv`` (setup 0.030827 ns, hold 0.007294 ns,
wire length 1,006,131 um, cell area 16,271.38 um2, power 102.44 mW), and 28
checks passed. Its lock check failed only because the ECO's locked limits
had not yet been copied in. The start of ECO 1 is this rebuilt DEF, and
the checksum above is recorded here so that later rebuilds can be compared
byte for byte. The release run of release 1.2 rebuilt release 1.1 once more
from an empty build folder at ae75409 and gave the same checksum, and its
ECO'd routed DEF equals run record-eco1's byte for byte (SHA-256
``c0c8a5d05c0a9fb3...49e54``).

Attempts
--------

=========  ====================================================  ===========================================
attempt    new registers joined                                  result
=========  ====================================================  ===========================================
eco1-a     clock: nearest flop of the same root; chain: the      35 cells, 125 nets, hold -1.98 ps repaired
           nearest flop's                                        with one buffer; chain lengths not kept
                                                                 equal (review E2)
eco1-b     chain: nearest flop of the same root on a shortest    ``pin_any_q`` on a leaf 197 um away: setup
           chain, taking its clock leaf                          -76 ps before repair, 98 cells added and
                                                                 201 resized by the ECO stage; withdrawn
eco1-c     clock: nearest flop of the same root; chain:          every end met the margins, but the sign-off
           shortest chains, order with the shortest links        failed the slew limit on six pins: a 174 um
                                                                 link hung on two outputs that drive logic
eco1-d     as eco1-c, links over 30 um buffered at both ends,    37 cells, 127 nets, no repair needed: setup
           the successor's clock leaf where it shares the root   +29.33 ps, hold +9.71 ps by the stage's
           within 20 um                                          extraction (release 1.1: the same)
=========  ====================================================  ===========================================

Two runs between eco1-c and eco1-d tried the successor's clock leaf
without a distance bound (a leaf 193 um away, hold -23.2 ps before repair)
and a link across two leaves (hold +6.42 ps, just over the 6 ps margin).
In eco1-d ``pin_any_q`` and ``beat_any`` sit just ahead of flops on their own
clock leaves (0.6 and 6.9 um), and ``skid_any_q`` joins chain 7, the one
chain one flop short, 193 um away with a buffer at each end. The chains go
from seven of 3,186 flops and one of 3,185 to two of 3,187 and six of 3,186.

Frozen figures
--------------

From the ``frozen`` check of run record-eco1, against the plan's estimate:

==================  ===============  ============  ===========
figure              plan estimate    record-eco1   target
==================  ===============  ============  ===========
cells added         about 37         37            200 at most
cells removed       0                0
cells resized                        0
cells moved         0                0             0
nets rerouted       about 120        136           1,000 at most
==================  ===============  ============  ===========

The 37 cells are the 3 scan flops, 32 gates of the guard and the 2 scan link
buffers; the post-route ECO stage found every end within its margins and
added none. The check passed placement, pins, pin order and outline with
the fill and decap cells left out on both sides. A trial with a start taken
before fill (run frozen-try, release 1.1 against itself) read no cell added,
so the ECO's new fill needs no entry.

Timing before and after
-----------------------

``make eco1-paths`` (``flow/eco1_paths.tcl``) on each final database with
its own extraction, slack in ps:

===============================  ============  ============  ============  ============
end                              1.1 setup SS  1.2 setup SS  1.1 hold FF   1.2 hold FF
===============================  ============  ============  ============  ============
``cfg_wr_data[0]`` (changed)     644.5         398.4         48.6          41.5
``cfg_wr_data[1]`` (changed)     648.5         396.0         46.9          43.0
``beat_any`` (new)                             572.4                       33.1
``pin_any_q`` (new)                            245.1                       22.4
``skid_any_q`` (new)                           529.7                       35.8
``beat_live`` (reads tag_live)   124.8         120.0         40.6          43.4
from any ``tag_live`` flop       526.9         475.5         15.2          18.3
whole block                      29.3          29.3          9.7           9.7
===============================  ============  ============  ============  ============

The new path into ``cfg_wr_data`` takes about 465 ps against 862 ps, a
little over the plan's corrected estimate of 350 to 450 ps. The sign-off of
run record-eco1 read setup +31.1 ps at SS (release-1.1: +30.8) and hold
+7.3 ps at FF in both modes (+7.3), on the same unchanged worst paths.

Figures
-------

================================  ==================  ==================  ==================
figure                            release-1.1         record-eco1         1.2 target
================================  ==================  ==================  ==================
verdict                           PASS (release)      PASS (normal bars)
synthesized cells                 76,983              77,097
flops after synthesis             25,487              25,490
placed cells                      88,990              89,027
routed standard-cell area         16,271 um2          16,276 um2
power, TT, workload               102.44 mW           102.45 mW           103.0 mW at most
setup slack, SS, func             +30.8 ps            +31.1 ps            +6.0 ps or more
setup slack, SS, shift            +554.6 ps           +554.6 ps
hold slack, FF, both modes        +7.3 ps             +7.3 ps             0 or more
port register skew, SS            17.0 ps             17.0 ps
static IR drop, worst rail        0.97%               0.97%               3%
die, pins, LEF                    53,792 um2          unchanged           unchanged
frame_cycles, ingress stalls      262, 0              262, 0              unchanged
bank latency, worst stage         6, 188.6 ps         6, 188.5 ps         unchanged
lines and branches covered        99.6%, 98.7%        99.6%, 98.7%        90%
mutants, all and control          28 of 30, 16 of 20  28 of 30, 16 of 20  85%, 70%
compare points on random cycles   52                  54                  none (aim)
================================  ==================  ==================  ==================

Project checks on the ECO'd layout (``make eco1-checks``, in run
record-eco1):

::

    SCAN PASS        (scan shift through the 8 chains of the final netlist)
    955 cycles checked, 0 with an unknown control output, 2 frames, 1 tags done
    SLVT 4764 of 89027 cells: 5.4% (limit 25%)
    NUM_BANKS 12: 3600 reads, 0 errors        (also 10 and 14 banks)
    pin_order_east.csv: matches the layout (185 pins)
    pin_order_west.csv: matches the layout (175 pins)
    model check SS: 72 arcs, worst -0.52 ps (s_axis_tready early rise), tolerance 5.0 ps, 0 beyond: PASS
    model check TT: 72 arcs, worst -0.37 ps (lane1_tdata[31] early fall), tolerance 5.0 ps, 0 beyond: PASS
    model check FF: 72 arcs, worst -0.27 ps (crd_tag[5] early rise), tolerance 5.0 ps, 0 beyond: PASS
    hand-off LEF of release 1.2 equals release 1.1's

Region of the ECO
-----------------

``make eco1-picture`` draws the routed layout around the new cells, with
standard cells grey, fill white, the new logic red and the new registers
orange. It covers x 21 to 53 um and y 47 to 108 um, at the west edge; the
scan link buffer beside chain 7's flop at x 227.5 um, y 86.9 um lies
outside it.

.. image:: ../doc/images/eco1_region.png

Tests of the change
-------------------

The patched top-level bench adds ``map_live`` and ``map_edge`` to two of
its twelve runs, and the patched ingress unit bench adds fourteen cases
(``test_map_waiting``, ``test_map_straddle``, ``test_map_at_pulse``,
``test_map_after_open``, ``test_map_before_pulse``,
``test_map_moved_to_skid``). Run once on release 1.1's ingress, both fail
(the unit bench's lines are from its first ten cases):

::

    map_live  0.75 s  BENCH FAIL   CASE map_live FAIL (25 errors)
    map_edge  0.16 s  BENCH FAIL   CASE map_edge FAIL (7 errors)
    ERROR cycle 35: crd_drops moved by 0 for a CONFIG packet with 1 refused writes
    ERROR at cycle 11302: LANE_MAP held in the skid register, 3 cycles past the pulse: LANE_MAP 1, want 0
    ERROR at cycle 11499: LANE_MAP in the pulse cycle, QUANTUM after: LANE_MAP 2, want 0
    ERROR at cycle 11697: LANE_MAP right after a TAG_OPEN: LANE_MAP 1, want 0
    UNIT FAIL (14 errors)

On the patched RTL the twelve runs pass (37.8 s one after another) and the
unit bench prints UNIT PASS. The locked case ``config`` writes LANE_MAP 3
while eight tags are live; both releases refuse it and count it once, so
its expected outcome is unchanged. In the first timing of ``map_live`` on
release 1.1 the write is applied, so its later timings fail as a knock-on
of the changed pairing rather than on their own.

Mutants. The sign-off's draw with the patched bench caught 28 of 30 and
16 of 20, as in release 1.1, with the same survivors (3, 6, 91, 97, 102,
109). None lies in the changed logic, and the draw put no mutant there.

So ten changes were planted one at a time in the guard logic and run
against the patched unit bench (``make eco1-guard-mutants``,
``eco/guard_mutants.sh``). Three survived the first version of the bench:
the skid record following the pin register's, the skid record ignored at
lookup, and the pulse of the decode cycle left out of ``map_live``. Two
cases were added for them (``test_map_before_pulse``, a write taken one,
two and three cycles before the pulse with nothing stalled, and
``test_map_moved_to_skid``, a beat that sees the pulse in the pin register
and then moves to the skid register). Then all ten were caught:

::

    m4 skid record follows the pin: caught (2 errors)
    m6 skid record ignored at lookup: caught (2 errors)
    m7 pulse of the decode cycle left out: caught (2 errors)
    guard mutants: 10 planted, 10 caught

The same run on a copy with release 1.1's unit bench caught none and ended
with status 1, as it must. Release 1.1's ingress fails 22 checks of the
final unit bench.

Landing checks
--------------

``.ci/run`` on a fresh clone of 48a95a7 with an empty HOME, alone on the
machine: 16 checks passed and the floorplan check is the listed miss, in
12.8 minutes (769 s for the checks). The new checks are
``signoff-eco1-bench`` (the patches applied, then ``signoff run
signoff/sdp_eco1.toml --only lock,design,bench``, 119 s) and
``eco1-units`` (21 s). The unit cases for the planted changes came after
that run; a second run on a fresh clone of f7ede53 took 13.0 minutes
(778 s for the checks, ``eco1-units`` 20 s), with the same verdicts.

Not checked
-----------

- The skid and pin records are exercised only by the unit bench, whose
  stall comes from withholding the line offer; the top-level bench never
  holds a LANE_MAP beat in the skid register.
- The refusal in the pulse's own cycle is tested at the top level only for
  a tag ended by an abort; the unit bench covers a tag ended by its last
  frame's release.
- The netlist difference rests on simulated values; the formal checks of
  the result (equiv against the patched synthesis, rtl against the patched
  RTL) both passed in run record-eco1. The rtl check left 54 compare points
  to random cycles, 52 in release 1.1, in the lane queues as before.
