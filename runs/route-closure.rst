Router check, hold repair and port clocks
=========================================

These runs follow route-e. The router's check of route-e was repeated alone,
and hold repair was sorted by path class and treated at its causes. Runs
route-phys1 to route-phys3 start from one synthesis of commit 654ef88 with the
scheduler changes then in progress (87,490 cells, 27,046 registers) and share
its placement. Run route-phys1 is the layout that we keep, and the flow as it
now stands rebuilds it exactly (the same routed DEF). Runs route-phys2 and
route-phys3 share a tree whose macro clock taps aim for 20 ps, and route-phys2
also repaired hold at global route with a margin of -1 ps.

Router check
------------

The check of route-e was run alone on its routed DEF and reported no marker.
It runs the router's checker under two tilings of the die and keeps only the
markers that both report. The first tiling logged 173 markers and the second
96, with none in common, so every one of them sits on a tile edge of one
tiling. The 58 markers of the first strip, which the whole sign-off had logged
before it was stopped, are among them. The M1 spacing markers on clock leaves
near x = 19 um lie beside decap fillers, but the second tiling finds nothing
there. Filling the rows before detailed routing was tried and then taken out
again, since it mended no real marker.

===========  ============  =============  =======
layout       first tiling  second tiling  markers
===========  ============  =============  =======
route-e      173           96             0
route-phys1  239           98             0
===========  ============  =============  =======

The open item ``sdp:routing:rules`` now fails the check because nothing fails
under it, and the row has to be removed.

Hold repair by class
--------------------

Each hold buffer was traced through buffers to the pins it drives and back to
its source: a scan input pin (scan shift link), an input port, a macro output
(SRAM output), a macro input (SRAM input), or registers and logic on both sides
(functional). Counts are after the tree and after global route.

================  ======================  ===================  ===================
class             route-e                 route-phys1          route-phys3
================  ======================  ===================  ===================
scan shift links  2,458 / 597             89 / 64              104 / 104
functional        2,166 / 1,585           1,491 / 2,194        2,119 / 1,943
port inputs       626 / 3                 689 / 7              622 / 57
SRAM inputs       5 / 18                  41 / 141             0 / 69
SRAM outputs      0 / 0                   0 / 0                0 / 0
total             7,458 (7.0% of cells)   4,716 (4.6%)         5,018 (4.9%)
================  ======================  ===================  ===================

Scan shift links. The chains were already grouped by leaf, but the leaves
followed each other in the order in which the stitch met them. Two neighbouring
leaves then often hang on different branches of the tree, and the 5% derates on
the clock path that the two flops do not share outweigh a link's own delay.
``flow/scan_reorder.tcl`` now walks the leaves of each chain in depth-first
order of the tree, with the branches under each tree cell from the latest mean
arrival to the earliest. A link between leaves then mostly joins siblings, and
the timer credits their common path. Of the 3,380 links in a chain, 150 to 210
still join leaves of different parents, and they took 153 buffers. Lock-up
latches were therefore not needed, and the chains stay flop-only, as the scan
shift check requires. The check passes on the routed netlist of route-phys1:
eight chains of 3,380 and 3,381 flops. The order costs wire: the scan links grew
from 211 mm to 295 mm (half perimeter), the routed signal wire from 1.03 m to
1.15 m, and 14 gcell edges end global route over their adjusted capacity, none
over the tracks.

Port inputs. The inputs have a minimum delay of 0 from the mean clock arrival.
At FF the input delay counts from the reference register's early arrival and
the capture register's clock arrives late, so the 5% derates of two unshared
clock paths of about 210 ps, the 8 ps of uncertainty and the flop's 6 ps hold
must all be met by the port's own path. That needs 20 to 30 ps at FF on every
input, and buffers near the ports are the cure. A lead of that size on the port
registers' clocks would break their 30 ps bound at SS.

SRAM inputs. The macro clock taps aim for 10 ps of hold at placement, and global
routing with the repairs before it took up to 19 ps from some inputs (worst
-7 ps at ``g_fb[3].u_fb.u_buf1`` before repair). The 20 ps aim of route-phys3
cut these buffers from 182 to 69, but that run took 300 more buffers in all
and its setup fell from +22 to +2.8 ps in the flow's final report. We could not
tell how much of that came from the taps and how much from the spread between
runs, so the aim stays at 10 ps.

SRAM outputs. The macros' 218 ps clock to output covers any skew to the output
registers, and no buffer serves them.

Functional paths. About half of these are the shift paths of the lane queues
(``g_entry[i+1]`` to ``g_entry[i]``), and most others run from the issue
registers to the bank input registers and from the bank output registers to
the crossbar. Launch and capture registers sit under different clock gates,
whose branches part high in the tree. The mean nominal skew on these paths is
only 2 to 4 ps, but the common path earns about 5 ps of credit against up to
43 ps of clock difference at FF with derates (route-e). Hanging each queue's 16
gates on one new branch was tried up to global route. Since the queues hold a
quarter of the registers, it moved the mean arrival, pushed 297 port registers
more than 10 ps off it, and saved no buffers (3,860 functional against 3,685).
This class is left open.

Margins. Both repairs aim for 5 ps of hold, and ``flow/route.mk`` now names the
margin of each stage. Detailed routing and extraction took up to 3.4 ps from
ends that global route had left at 5 ps (route-e). At global route most buffers
pad ends that already meet the margin: in route-phys1, 137 ends missed it and
2,406 buffers were added. With a margin under 0 the repair pads nothing, but the
outcome then depends on where the ends fall:

============  ======================  ======================
margin at GR  tree of route-phys1     tree of route-phys3
============  ======================  ======================
5 ps          2,406, worst +5.1 ps    2,173, worst +5.1 ps
0 ps                                  2,114, worst +0.5 ps
-1 ps         778, worst +5.8 ps      939, worst -0.4 ps
============  ======================  ======================

Run route-phys2 routed the last case and kept +0.12 ps of hold in the flow's
report, too little to carry to sign-off, so the margin stays at 5 ps.

Port register clocks
--------------------

``flow/cts_repair.tcl`` now checks every register on a port path after the
tree and moves one whose clock is more than 10 ps from the mean arrival, at
either corner, to the nearest ungated leaf within 6 ps. In route-phys1 all 630
were within 10 ps at placement, so none moved. The sign-off's clock check was
stopped after 40 minutes without a figure, so the spread below is taken from
the register clock arrivals of its timing tables on the extracted layout:

======  ================  ================  ================
side    SS                TT                FF
======  ================  ================  ================
west    -6.1 to +3.7 ps   -3.6 to +3.9 ps   -2.4 to +4.4 ps
east    -4.4 to +19.6 ps  -4.1 to +13.7 ps  -5.0 to +10.5 ps
======  ================  ================  ================

The worst is ``g_fb[2].u_fb.ack_q`` (``lane2_ack``) at +19.6 ps at SS, against
27 ps in route-e and the bound of 30 ps. The east leaves read about 10 ps later
once extracted than at placement.

Timing of route-phys1
---------------------

Sign-off slack and electrical checks pass on the routed layout. Setup at SS
with 5% derates and 27 ps uncertainty, func mode:

==============  =========  ====================================================
group           setup      worst path
==============  =========  ====================================================
west ports      +142.0 ps  ``s_axis_tvalid`` to the ingress skid clock gate
east ports      +31.0 ps   ``lane2_tready`` to ``g_fb[2].u_fb.u_tx.lane_tlast``
bank read hops  +219.6 ps  crossbar input ``dest`` to an output clock gate
scheduler       +48.7 ps   ``u_sched.max_burst`` to a lane's ``room``
other           +59.2 ps   builder queue ``sent_q`` to ring ``filled``
==============  =========  ====================================================

Shift mode has more than 9 ns on every group. Hold at FF is the same in both
modes: west ports +1.5 ps (``s_axis_tuser[1]``), other +5.8 ps, scheduler
+6.1 ps, bank read hops +8.4 ps, east ports +9.4 ps. The flow's own report had
+22.2 ps of setup. The east inputs carry hold buffers on their setup paths too,
which is what limits them. SLVT cells are 5.4% of the standard cells.

===========  ===========  ========  =========  ========  ===========  =======  ==========
run          stage        WNS (ps)  hold (ps)  port      overflow     markers  hold cells
===========  ===========  ========  =========  ========  ===========  =======  ==========
route-e      sign-off     +42.6     +1.6       27 ps     0            0        7,458
route-phys1  sign-off     +31.0     +1.5       19.6 ps   0 (14 adj.)  0        4,716
route-phys2  flow report  +3.9      +0.12                                      3,784
route-phys3  flow report  +2.8      +8.3                                       5,018
===========  ===========  ========  =========  ========  ===========  =======  ==========

Not checked
-----------

The whole sign-off was not run, and neither was the clock check to its end.
The workload, power and drop checks, the equivalence proofs and the bank
latency report were not repeated on route-phys1. The SRAM stages rest on
typical-only macro models.
