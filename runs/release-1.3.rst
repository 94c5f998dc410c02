Release 1.3 run record
======================

Release 1.3 is release 1.2's function laid out again on release 1.2's
frame, with 79 clusters of spare cells, a placement stitch that keeps the
reset synchronizer off every chain end, and a port register step that
builds the clock leaves it needs (plan, Spare cells). The runs below were
made at six threads, one flow after another or two side by side.

Release 1.3 is commit 4c445ab, signed off by run release-1.3: ``make
signoff SIGNOFF_RELEASE=1`` in the project's checkout with ``build/`` linked
to a new empty folder, alone on the machine at six threads. It synthesized
and laid out the block, signed it off under the release bars and ran the
project's checks on it. The whole make took 25.0 minutes and ended with
status 0. Its routed DEF equals run record-1.3's byte for byte (SHA-256
05dde1de79d1177a...5fdc8a), and the record check held 17 figures within 2% of
that run's.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 202 s
    PASS  equiv        6 of 6 items passed, 209 s
    PASS  slack        36 of 36 items passed, 351 s
    PASS  rtl          7 of 7 items passed, 762 s
    PASS  gatesim      24 of 24 items passed, 850 s
    PASS  power        3 of 3 items passed, 896 s
    PASS  drc          3 of 3 items passed, 1035 s
    PASS  ir           2 of 2 items passed, 1070 s
    PASS  mutants      2 of 2 items passed, 1134 s
    PASS  clocks       10 of 10 items passed, 1176 s
    PASS  goals        22 of 22 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=16337 power_mw=102.14 setup_slack_ns=0.030537 hold_slack_ns=0.005467 ...
    SIGNOFF PASS sdp: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every project check passed: scan shift (SCAN PASS, eight chains), the
four-state check, SLVT 9.0%, the spare check, the bank latency bench at 10,
12 and 14 banks, the routed bank report (worst stage 231.8 ps), both pin
orders, the model check within 0.75 ps and the hand-off LEF by its SHA-256
(``sdp_top.lef: OK``). The landing checks took 11.9 minutes on a fresh clone
of 4c445ab with an empty HOME: 19 passed, none failed and none listed.

Spare cells: plan against layout
--------------------------------

The spare check reads the routed DEF (``make spare-check``). The plan's
figures come from the placement of the first layout with spares (run
spares-1).

==============================================  ==============  ==============
figure                                          plan            layout-spares
==============================================  ==============  ==============
clusters, grid pitch                            79, 26 um       79, 26 um
spare cells (flops, gates, ties)                1,659           1,659 (237, 1,343, 79)
spare area                                      215 um2         215.4 um2
share of the standard-cell area                 about 1.3%      1.32% of 16,337 um2
farthest standard cell from a cluster           26.2 um         26.0 um
standard cells beyond 30 um                     none            none
spare flops in the chains                       237             237; chains 7 x 3,216 and 3,215
==============================================  ==============  ==============

::

    spare cells: 1659 in 79 clusters, 215.4 um2 of 16337.0 um2 of standard cells (1.32%)
    farthest standard cell from a cluster: 26.0 um (u_ingress.g_entry[4].entry_row[89]$_DFF_P_), 0 beyond 30 um
    spare check: pass

A copy of the placed DEF with three grid rows of clusters renamed fails the
check on both counts (``make spare-check-bad``: 0.91% and 27,081 cells
beyond 30 um). The picture marks each cluster in red, its flops in orange
(``flow/spare_picture.py``):

.. image:: ../doc/images/spares.png

The clock tree with and without spares
--------------------------------------

The same commit (abd35ce) laid the block out with the spares
(layout-spares, ``build/flow``) and without them (layout-nospares, ``make
finish SDP_SPARES=0``, ``build/flow-nospares``). The netlists differ only
by the spares, yet the tree builder made two different trees. Arrivals are
the tree hook's, over every seventh register on placement parasitics; hold
misses are the ends under the 5 ps margin that the repairs after the tree
and after global route found.

==============================================  ========================  ========================
figure                                          layout-spares             layout-nospares
==============================================  ========================  ========================
clock sinks, tree buffers                       25,727, 1,866             25,490, 2,611
tree builder's latency, skew                    314 to 355 ps, 41 ps      312 to 346 ps, 34 ps
arrival at SS: mean, spread                     329.6, 307.8 to 348.2     320.3, 304.7 to 337.2
arrival at FF: mean, spread                     196.2, 179.8 to 209.9     189.8, 175.6 to 203.4
port registers within 10 ps before the step     846 of 870                502 of 633
moved by the step (new leaves)                  24 (3)                    131 (5)
left outside the window                         0                         0
hold misses before repair, tree / global route  785 / 256                 645 / 99
hold buffers added, tree / global route         1,819 / 474               1,343 / 98
hold buffers in the routed layout               2,310, 199.9 um2          1,461, 119.2 um2
port register skew at SS, sign-off              30.7 ps (record-1.3)      31.5 ps (trial-nospares7)
==============================================  ========================  ========================

Arrivals are in ps.

Without spares the tree left 131 port registers outside the window, most of
them lane 2 and 3 data registers at the far east of the tree. Four groups
of 21 to 35 registers could not be placed by a branch net alone: hanging
their new leaf one level higher moved lane 3's data registers from +13.8 ps
to -13.3 ps. A delay stage ahead of the new leaf (a ``BUFx2`` or ``BUFx4``)
was added to the step's choices, and brought every group within the window
(lane 3's to +4.6, -2.1 and -2.0 ps). With spares 24 registers moved, the
spare flops of cluster 0_4 among them, with no stage needed.

Release 1.1's layout-3, a small change of the placed netlist, had left 153
port registers outside the old step's window and failed the sign-off's port
register skew at 53.1 ps (run record Lane queue ring). Both trees here pass
it, at 30.7 and 31.5 ps against 44.45 ps. Trial-nospares7 (``--only
power,clocks,slack`` of layout-nospares) also read setup +18.3 ps at SS,
hold +3.6 ps at FF and 102.56 mW, so the layout without spares would have
met the release's targets as well.

Attempts on the way
-------------------

=============  =========================================================  ===================================
run            change                                                      result
=============  =========================================================  ===================================
spares-1       first layout with spares, old port step                     16,739 um2: the repair after global
                                                                           route put 2,394 hold buffers on 172
                                                                           ends
nospares-3     new port step, leaves and new leaf buffers                  one register left at +11.7 ps; the
                                                                           step then stopped the flow
spares-4       hold repair only at missed ends (``FLOW_REPAIR_ARGS``)       16,519 um2, hold buffers 176.8 um2
trial-spares4  ``--only`` sign-off of spares-4                             setup +23.3 ps, hold +4.6 ps, port
                                                                           skew 23.9 ps, power 103.57 mW
x1             leaves aim at 45 ps of slew (``-max_slew 45``)              1,866 tree buffers for 2,706;
                                                                           16,330 um2
trial-x1       ``--only power,clocks,slack`` of x1                         power about 102.1 mW
x2             ``-max_slew 55``                                            2,400 tree buffers, one port group
                                                                           left: dropped
nospares-6     without spares on the 45 ps tree                            four port groups left (+12.6 to
                                                                           -13.3 ps): the delay stage followed
=============  =========================================================  ===================================

The spares' power. In trial-spares4 the spare cells drew 0.336 mW (the
flops 0.334 mW, 1.4 uW each; the gates' leakage 0.002 mW), and the tree's
cells 7.67 mW against 6.90 mW in the same trial without spares
(trial-nospares4, 102.37 mW). The plan's corrected estimate of 0.3 to 0.5 mW
held for the spares themselves; the tree grew by more than their share of
sinks. The leaves' slew aim recovered it.

Record run
----------

Run record-1.3 (``make signoff SIGNOFF_RECORD=1`` at abd35ce, the layout
above) signed off the layout with spares and renewed ``runs/signoff.csv``::

    PASS  frozen       4 of 4 items passed, 380 s
    PASS  equiv        6 of 6 items passed, 399 s
    PASS  slack        36 of 36 items passed, 673 s
    PASS  power        3 of 3 items passed, 1578 s
    PASS  rtl          7 of 7 items passed, 1685 s
    PASS  ir           2 of 2 items passed, 1824 s
    PASS  clocks       10 of 10 items passed, 1879 s
    PASS  goals        22 of 22 items passed, 0 s
    figures: ... cell_area_um2=16337 power_mw=102.14 setup_slack_ns=0.030537 hold_slack_ns=0.005467 ...
    SIGNOFF PASS sdp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``clocks`` read the port register skew at 30.7 ps at SS (``lane1_up``'s
register, at 371.7 ps against a mean of 340.9 ps), 23.2 ps at TT and 20.9 ps
at FF, against 44.45 ps, and the clock slew at 32.1 ps at TT against 60.
``frozen`` held the die, core, pins, pin order and the 21 macro places of
release 1.2's frame. The rtl check left 55 of 78,389 compare points to
random cycles (54 in release 1.2). Every project check passed: scan shift
through the eight chains (seven of 3,216 flops, one of 3,215), the
four-state check, SLVT 9.0%, the spare check, the bank latency bench at 10,
12 and 14 banks with the worst routed stage at 231.8 ps, both pin orders,
the model check within 0.75 ps, and the hand-off LEF equal to release 1.2's
by its SHA-256.

Timing against release 1.2
--------------------------

=====================================  ============  ============
figure (sign-off)                      release-1.2   record-1.3
=====================================  ============  ============
setup, func, SS                        +31.1 ps      +30.5 ps
setup, shift, SS                       +554.6 ps     +552.7 ps
hold, func and shift, FF               +7.3 ps       +5.5 ps
mean clock arrival at SS               317.4 ps      340.9 ps
port register skew, SS                 17.0 ps       30.7 ps
clock power, TT, workload              7.38 mW       6.53 mW
sequential power                       9.66 mW       10.03 mW
power, TT, workload                    102.45 mW     102.14 mW
standard-cell area                     16,276 um2    16,337 um2
=====================================  ============  ============

The spare flops add 0.34 mW to the sequential power, and the tree with its
leaves at 45 ps of slew saves 0.85 mW of clock power against release 1.2's,
so the block draws less than before.


Bench time
----------

The sign-off counted 39.9 s for the twelve runs of the bench in run
release-1.3 and 53.2 s in record-1.3, which ran beside another sign-off.
``make bench`` on the idle machine after the release run took 26.26 s for
the twelve runs one after another, the workload's 2.07 s among them, all
passing with ``frame_cycles`` 262 and no ingress stall. The aim is 40 s.

What was not run
----------------

- A metal-only change on this layout: the finder and the inventory were run
  (``make spare-find KIND=flop AT="222 38"`` names cluster 8_1's flops 1.2
  to 2.0 um away), but no spare was connected and routed.
- The whole sign-off of layout-nospares: only ``power``, ``clocks`` and
  ``slack`` (run trial-nospares7).
