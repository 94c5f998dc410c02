ECO 2 run record
================

ECO 2 makes release 1.4: release 1.3's routed layout with a metal-only
change that refuses a LANE_MAP write while a lane's connection is being
opened, open or being closed (plan, ECO 2: LANE_MAP guard on connections).
The logic is made of free spare cells, every cell of release 1.3 keeps its
place and master, fill included, and only wires and vias change. The runs
below were made at six threads.

Record run record-1.4 (``make signoff SIGNOFF_RECORD=1`` at commit
59ac451, alone on the machine) rebuilt release 1.3, applied ECO 2 and ended
**SIGNOFF PASS sdp_eco2**: 29 passed, ``frozen`` and ``goals`` (24 of 24)
among them, ``record`` not applicable since it wrote the 15 figures of
``runs/signoff.csv``'s ``sdp_eco2`` rows. Every project check passed,
the rebuilt release 1.3 routed DEF by its SHA-256 among them.

Release 1.4 is commit 54419d0, signed off by run release-1.4: ``make
signoff SIGNOFF_RELEASE=1`` in the project's checkout with ``build/`` linked
to a new empty folder, alone on the machine at six threads. It synthesized
and laid out release 1.3 again, whose routed DEF equals run release-1.3's
(SHA-256 05dde1de79d1177a...5fdc8a), made ECO 2 on it and signed the result
off under the release bars: **SIGNOFF PASS sdp_eco2**, 30 passed, ``record``
holding 17 of 17 against record-1.4, every project check passing, status
0 after 36.9 minutes. Its ECO'd routed DEF equals record-1.4's byte for byte
(SHA-256 550a4a9e71f1b834...7f03eade). The landing checks took 15.1 minutes
on a fresh clone of 54419d0 with an empty HOME: 22 passed, none failed and
none listed.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        15 of 15 items passed
            note: the runs took 54 s in all; over 40 s makes gatesim and mutants slow
    PASS  frozen       9 of 9 items passed, 453 s
    PASS  rtl          7 of 7 items passed, 1283 s
            note: not a full proof: 48 of 78384 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed
    PASS  goals        24 of 24 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=16337 power_mw=102.15 setup_slack_ns=0.031429 hold_slack_ns=0.005452 ...
    SIGNOFF PASS sdp_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures below are record-1.4's, and release-1.4 gave the same ones,
the bench time aside (54.1 s).

==================================  ==================  ==================  ==================
figure                              release-1.3         record-1.4          1.4 target
==================================  ==================  ==================  ==================
cells added, removed, resized,      -                   0, 0, 0, 0          0 (base layers
moved                                                                       kept)
nets rerouted                       -                   67 (plan 62)        1,000 at most
spare cells taken                   -                   21 (plan 21)        every new gate a
                                                                            spare
setup slack, SS, func               +30.5 ps            +31.4 ps            +10 ps or more
hold slack, FF, both modes          +5.5 ps             +5.5 ps             0 or more
power, TT, workload                 102.14 mW           102.15 mW           103.0 mW at most
port register skew, SS              30.7 ps             30.7 ps             44.45 ps (bound)
die, pins, pin order, LEF, SDCs     53,792 um2          unchanged, LEF      unchanged
                                                        SHA-256 equal
frame_cycles, ingress stalls        262, 0              262, 0              unchanged
bank latency (worst routed stage)   6 (231.8 ps)        6 (231.8 ps)        unchanged
SLVT share, static IR drop          9.0%, 1.14%         9.0%, 1.14%         25%, 3% at most
mutants, all and control            28 of 30, 16 of 20  28 of 30, 16 of 20  85%, 70%
lines and branches covered          99.6%, 98.7%        99.7%, 98.9%        90%
rtl points on random cycles         55                  48                  none (aim)
==================================  ==================  ==================  ==================

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        15 of 15 items passed
    PASS  frozen       9 of 9 items passed, 380 s
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed, 1209 s
            note: not a full proof: 48 of 78384 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed, 1308 s
    PASS  goals        24 of 24 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=16337 power_mw=102.15 setup_slack_ns=0.031429 hold_slack_ns=0.005452 ...
    SIGNOFF PASS sdp_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's checks in the same run::

    routed.def: OK                      (release 1.3 rebuilt, run release-1.3's SHA-256)
    SCAN PASS                           (eight chains, 3,215 to 3,216 flops, as in release 1.3)
    BENCH PASS                          (four-state check on the patched RTL)
    SLVT 8166 of 90374 cells: 9.0% (limit 25%)
    spare check: pass                   (21 taken; free spares 1.31%, every cell within 26.0 um)
    NUM_BANKS 10, 12, 14: 3600 reads, 0 errors
    Worst stage of any bank: 231.8 ps
    model check SS: 72 arcs, worst +0.75 ps, tolerance 5.0 ps, 0 beyond: PASS
    sdp_top.lef: OK                     (release 1.3's abstract by its SHA-256)

The change
----------

``eco/lane_map_conn_rtl.patch`` gives each lane a ``conn_busy`` output
(``state[1] || state[2]``, the codes of OPENING, ACTIVE and CLOSING), ORs
the four into the ingress and puts the OR beside the pulse in ECO 1's three
records and in the LANE_MAP test. ``make eco2`` then:

- synthesizes the patched RTL in ``build/eco2`` and compares it with
  release 1.3's synthesis, registers paired: 5 compare points differ
  (``pin_any_q``, ``skid_any_q``, ``beat_any``, ``cfg_wr_data[1:0]``), none
  is left undecided;
- copies their new logic down to nets of the routed netlist (22 cells,
  26 nets reused) and reads the setup slack of every pin it reads on
  release 1.3's database;
- maps it onto the cluster kinds (15 gates) and binds each gate to the
  nearest free spare of its kind, with 6 spare buffers;
- takes the spares off their tie nets, connects them, destroys the wires of
  the 62 changed nets and routes them within the incremental global route,
  with fill in place (9 s, 0 router violations, 0 antenna violations);
- times the result at SS and FF on the router's extraction, and would stop
  rather than repair, since a metal-only change may not add cells.

Three bindings
--------------

The first two are runs eco2-binding-1 and eco2-binding-2 of the run table;
the third is the one released. A whole sign-off of an earlier state of the
third (run eco2-trial, with the locked bench, before the binding kept port
nets unloaded) failed only ``frozen``, which listed M1 as untouched while
every V1 via draws on it, and ``record``, which had no row yet.

====================================  =======  ========  ==================  ===================
binding                               spares   nets      worst setup, SS     cause
====================================  =======  ========  ==================  ===================
patch reads the lanes' old decode     30       87        -44.6 ps (new path  the new path ran
gates, mean point, no delay bound                        into ``pin_any_q``) through 13 levels of
                                                                             slow gates
state rebuilt from the lanes' three   36       83        -6.8 ps (lane 3's   new loads on the
state flops, 250 ps asked of the                         own path)           state flops
mapping
two state bits only, tight inputs     21       62        +23.6 ps (lane 3's  release 1.3: +27.9 ps
pull their readers beside the flops                      own path)
====================================  =======  ========  ==================  ===================

The figures are the ECO stage's, on the router's extraction. The first
binding tapped old gates (``remap11676``, ``_100396_``) that sit on the
lanes' paths into the frame builders, and the mapper, asked for no delay,
strung three AND4x1 in a row across the core. The second rebuilt the busy
terms from the state flops and met the new paths, but the weak QN outputs
of lane 3's ``state[0]`` carried 7.9 fF, and lane 3's path into
``u_ring.used[8]`` lost 48 ps. The third reads only ``state[1]`` and
``state[2]`` (design review C2) and places each gate that reads an input
with under 100 ps of slack four times nearer that input.

Spares taken
------------

``floorplan/eco2_binding.csv`` (generated) lists them; distance is from the
gate's planned point.

=====================  =====  ===============  ========  =============================================
spare                  kind   place (um)       distance  serves
=====================  =====  ===============  ========  =============================================
spare_6_5_and4_0       and4   170.7, 143.0     5.8       busy of lanes 0 and 1
spare_5_4_and4_0       and4   142.1, 116.8     10.1      busy of lanes 2 and 3
spare_3_4_and2_0       and2   93.1, 117.3      16.7      busy of the four lanes
spare_2_4_and2_0       and2   65.9, 117.1      28.3      busy with the pulse (``any_now``)
spare_2_3_inv_1        inv    64.6, 90.6       2.8       busy for the LANE_MAP value
spare_1_3_nand2_0      nand2  39.7, 90.9       4.6       records of ECO 1 (``beat_any``, skid)
spare_1_3_and2_0       and2   40.0, 90.6       21.4      record of the skid register
spare_1_3_ao32_0       ao32   40.3, 90.1       7.1       records at the lookup and the skid move
spare_1_3_inv_2        inv    39.9, 90.9       9.7       record of the pin register
spare_1_4_ao32_0       ao32   41.0, 116.5      11.2      record of the pin register
spare_2_3_and2_0       and2   65.8, 91.1       22.3      record of the pin register
spare_0_2_and4_0       and4   27.1, 64.7       9.8       LANE_MAP address compare
spare_1_2_and4_0       and4   40.6, 64.7       1.0       LANE_MAP address compare
spare_1_2_ao32_0       ao32   40.8, 64.1       14.9      ``cfg_wr_data[0]``
spare_0_2_ao32_0       ao32   27.0, 64.1       29.6      ``cfg_wr_data[1]``
spare_5_5_buf_0        buf    142.6, 142.2     -         middle of the long busy net from 6_5
spare_2_2_buf_0        buf    67.4, 63.9       -         middle of the long net to the LANE_MAP value
spare_1_3_buf_0        buf    40.5, 90.3       -         ``pulse_now``, far from its new loads
spare_1_2_buf_0        buf    40.9, 63.9       -         ``pin_any_q``, far from its new loads
spare_0_4_buf_0        buf    26.6, 116.0      -         old net of ``rebuffer9543``, far from its load
spare_2_3_buf_0        buf    66.5, 90.3       -         old net of ``rebuffer6693``, far from its load
=====================  =====  ===============  ========  =============================================

The plan estimated 21 spares (15 gates, 6 buffers) and about 62 nets from
the first run of the final binding; these are the same run's figures.

Frozen figures and layers
-------------------------

``runs/eco2_layers.txt`` (generated by ``make eco2-layers``) compares the
two routed DEFs: 67 nets differ, the 62 that the stage rerouted and 5 that
the router moved beside them. A via draws on its cut layer and on both
metals it joins.

========  ===========  ===================================================
layer     shapes       in ``[frozen]`` ``layers``
========  ===========  ===================================================
M1        281 changed  no (the V1 vias' landing pads)
M2 - M7   changed      no
V1 - V6   changed      no
M8, M9    unchanged    yes
V7, V8    unchanged    yes
========  ===========  ===================================================

The plan expected M2 to M7 and their vias; M1 changes with every via down
to a pin.

The sign-off's ``frozen`` check against release 1.3's routed DEF read 0
changes on ``base_layers``, ``pins``, ``pin_order``, ``outline``,
``clock_tree`` and the layers M8, M9, V7 and V8, with 0 cells added,
removed, resized or moved and 67 nets rerouted (run record-1.4).

Timing
------

``runs/eco2_paths.txt`` (generated by ``make eco2-paths``) gives setup at SS
and hold at FF on the router's extraction for every pin the change reads
and every changed end, on release 1.3's database and on the ECO'd one:

::

    pin                                              setup 1.3  setup 1.4  hold 1.3  hold 1.4
    u_ingress.pin_any_q$_DFF_P_/D                        229.4      164.6      22.9      46.9
    u_ingress.skid_any_q$_DFF_P_/D                       359.3      357.6      50.8      61.1
    u_ingress.beat_any$_DFF_P_/D                         492.9      390.9      24.2      31.9
    u_ingress.cfg_wr_data[0]$_DFF_P_/D                   462.7      313.1      30.0      43.2
    u_ingress.cfg_wr_data[1]$_DFF_P_/D                   461.7      292.5      28.6      54.0
    u_sched.g_lane[3].u_lane.state[2]$_DFFE_PP_/QN        49.4       23.6      29.6      40.1
    u_sched.g_lane[3].u_lane.state[1]$_DFFE_PP_/QN        51.3       35.7      37.1      45.6
    u_sched.g_lane[1].u_lane.state[1]$_DFFE_PP_/QN        58.6       38.2      26.3      34.9

The changed ends keep over 160 ps of setup and gain hold. The cost is on
the state flops' own paths, up to 25.8 ps on lane 3's ``state[2]``, whose
path into ``g_fb[3].u_ring.used[8]`` is now the block's worst on the
router's extraction (27.9 to 23.6 ps). No hold end at FF is below 6.0 ps.

Bench
-----

The patched bench adds four cases inside the twelve runs:
``map_open`` (beats on ``connN_open``, ``connN_rejected``, the cycle after
each, the back-off, and ``laneN_up`` falling while a lane opens),
``map_close`` (``connN_opened``, ``connN_close``, ``connN_closed`` and the
cycle after each, a four-write packet with LANE_MAP refused, the value 3
with the connection open), ``map_reset`` (a reset just after a refused and
just after an accepted write) and ``map_gap``. Each checks that it reached
its cycles.

On release 1.3's RTL (the patched bench on the unpatched ``rtl/``) the four
new cases fail and every locked case passes:

==========  ======  ===========================================================
case        errors  first message
==========  ======  ===========================================================
map_open    4       a rejection: crd_drops moved by 0, 2 refused LANE_MAP
                    writes expected
map_close   6       crd_drops moved by 1, 5 refused expected; a header carried
                    the wrong port address, and a probe tag of port 0 went out
                    on lane 3
map_reset   1       crd_drops moved by 0, 1 refused expected
map_gap     5       the write was accepted, and tag 21 of port 0 went out on
                    lane 2 with port 0's address
==========  ======  ===========================================================

In ``map_gap`` release 1.3 accepts the write after the last tag's pulse
while lane 2's connection is still held open, and lane 2 passes to port 0;
the new port's tag then goes out on lane 2 (in this run in a new
connection, after the held one closed). With the patch the write is refused
and counted once. No locked case changes its expected outcome: ``config``
and ``map_live`` write LANE_MAP while a connection counts, but a tag is
live then too, and ``map_edge``'s accepted write comes two cycles after its
connection stops counting.

The ingress unit bench drives ``conn_busy`` and adds 20 guard cases; 22
changes planted in the guard logic (``make eco2-guard-mutants``) are all
caught. The one that first survived, a busy term applied to every register,
got a case (a QUANTUM write with the connection busy from take to write).
The sign-off's mutant draw with the patched bench put no mutant in the
changed logic (28 of 30, 16 of 20; survivors 3, 6, 91, 97, 102 and 109, as
in release 1.3). Nine changes planted by hand in ``sdp_sched``'s busy OR and
the top's OR each failed a run of the top-level bench; that script was not
kept.

The twelve runs took 44.2 s one after another in the bench's own build
(41.7 s before the new cases). The sign-off counted 45.4 s in run
record-1.4, over the 40 s aimed at (open).

Not checked
-----------

The claim that a connection cannot start between a beat's take and its
write with no tag live rests on the reviewer's reading and on the new
assertion, which every bench run checks but no proof covers. The route
through the central region was judged by the router check and the
picture below, not by a congestion map.

.. image:: ../doc/images/eco2_region.png

The ECO's region (``make eco2-picture``): taken spares ringed orange, the
new nets' wires red, rerouted old nets blue, macros dark blue.
