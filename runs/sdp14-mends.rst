Connection control and ingress mends
====================================

Release 2.0 broke four rules of the interface at its pins. These notes cover
the causes, the tests that show them, the mends and the layout of the mended
RTL. Every run used the flow of its commit at six threads, and each figure
names its run.

Faults and mends
----------------

CONNECT_LIMIT of 1. The lane's limit flag rose one cycle after the count
reached the limit, whatever the connection had sent, and closed the
connection before the dispatch pipeline could commit its first frame. A
CONNECT_LIMIT of 1 then opened and closed empty connections without end. The
limit now stops dispatch only once the connection's first frame is
committed, as MAX_BURST does (commit 694d6ac).

Dispatch behind frames of another initiator. The lane tested only the
initiator of the frame at its send position, so a frame of another initiator
further back, moved from the partner or left by an earlier connection, did
not stop dispatch. A move could also land ahead of a frame already committed
to the lane, and a connection opened to such left frames took a new frame
without the fill lead and idled while it filled. The lane queue now reports
the initiators of every frame it holds, a move waits for frames committed to
the lane, a connection that opens to frames to be sent again dispatches
under the fill lead at once, and from the first moved frame on a frame that
is not filled in time ends the connection's sending (commit 0c4fbab).

Empty connections at the frame caps. The dispatch check admitted frames
only below the caps of six frames a lane and twelve a port, but the opening
choice and the stop terms did not look at them, so a lane opened, or held
open, a connection that it could not dispatch into. A registered cap flag
now keeps a lane from opening for new frames at the caps and closes a
connection with nothing left to send (commit 93d3f06).

Ingress stalls behind TAG_ABORTs and line returns. The scheduler carried out
one TAG_ABORT at a time, and an abort waited at the head of its event queue
while the flush ran, so a run of aborts filled the ingress event queue and
``s_axis_tready`` fell. An abort now takes effect at once, a flag per tag
queues its flush, and the one flush engine takes the queued tags in turn.
The line manager takes the ingress's line returns first, so a dropped DATA
packet no longer waits on them (commit b4d17e6).

Tests
-----

The rules testbench (``make rules``, ``tests/rules_tb.sv``) drives the top
through models of the buffer manager, port layer and links in seven cases
and judges the interface's rules at the pins. ``make rules-r20`` runs it on
release 2.0's RTL from git and passes only if each fault case fails there
by its own rule. At 14 banks:

====================  =======================================  =============
case                  release 2.0 (commit a945c7d)              commit 5199348
====================  =======================================  =============
limit_one             empty_connection 89, tag_done 1          pass
lane_failure          idle_gap 1 (128 cycles)                  pass
lane_failure_random   idle_gap 6, held_empty 15                pass
port_cap              held_empty 1 (961 cycles)                pass
abort_stall           ingress_stall 54                         pass
open_stall            ingress_stall 14                         pass
drop_stall            ingress_stall 1                          pass
====================  =======================================  =============

At 12 banks the same cases fail on release 2.0 by the same rules (the random
case with idle_gap 3 and held_empty 7) and pass at commit 5199348.
``make rules-bad`` makes each of the bench's other rules fail once with a
fault planted in its view of the pins.

The top-level testbench's abort backlog case, the last of the abort_empty
case, then needed a TAG_ABORT to hold the ingress until its event queue
filled ("case not reached: the DATA packets behind a held TAG_ABORT never
filled the ingress event queue"). The block no longer stalls there, which the
interface's rule of one ingress beat a cycle while credits last requires,
so the case could not be reached. It stayed in the bench's runs, moved to the
end of its run so that the LANE_MAP edge and gap cases before it still ran,
and its run was listed as a miss. The sign-off's coverage, mutants and gatesim
checks need every run to pass, so they were listed too, and a variant of the
sign-off ran them with the same runs less that case, until the locked bench
changed the case (below, Abort backlog case).

First frame of a connection
---------------------------

The workload's frame_cycles counts from each connection's first dword. The
cycles from ``connN_opened`` to that dword are the block's own, since a lane
dispatches the first frame only after ``connN_opened`` and fills it before it
starts. ``make figure-opened`` counts them in, less the 4 cycles in which a
filled frame starts. The workload's lanes waited 2,029, 2,053, 2,035 and
2,501 cycles over 12, 12, 12 and 15 connections, the same on release 2.0's
RTL and on the mended one, and the figure is 291 against the limit of 262,
a miss listed in ``tb/pending``.

A trial lane dispatched and filled its first frame before ``connN_open``, in
a state of its own that counts as opening for the partner lane, and opened
once the frame was filled. The first dword then came exactly 4 cycles after
``connN_opened`` and the figure counted from it was 262 at both bank
counts. It failed five cases of the top-level testbench: reject (the retry
after a rejection went to the same initiator, whose frame was already
dispatched), map_open and map_close (the LANE_MAP write could no longer
meet the ``connN_open`` pulse), abort_empty (a TAG_ABORT of a tag whose only
frame was dispatched before the open no longer dropped it) and, at 12 banks,
lane_blip. The scheduler's unit bench and the guard's planted changes failed
with it. It is not in the design; ``runs/first-frame-prefill.patch`` keeps
it.

Synthesis and layout
--------------------

==================================  ==============  ==============
synthesis (``make synth``)          release 2.0     commit 5199348
==================================  ==============  ==============
cells, 14 banks                     79,437          80,826
cells, 12 banks                     77,004          78,892
size check, 14 banks (at most       79,179          80,361
78,000; buffers and ties aside)
size check, 12 banks (at most       76,704          78,424
75,000)
==================================  ==============  ==============

Both configurations were over 1.5 times the specification's planned size
before the mends as well, once the limits gave the planned counts. The size
rows stand in ``tb/pending``.

Two trial layouts judged the mends before the final one. Run trial-sched
placed the scheduler's mends alone (commit 1ab0d60 of a work branch that
was not kept, ``make place placed``): setup WNS +5.7 ps at placement, 53.9%
utilization. Run trial-prefill took the first-frame trial with the ingress
mend through the whole flow (7.9 min): the ECO stage ended at +14.5 ps of
setup at SS and +6.2 ps of hold at FF by the flow's own timing, and the
sign-off's timing run on it was not finished before the trial was set aside.

Run mends-5199348 is ``make signoff SIGNOFF_RECORD=1`` at commit 5199348,
in a worktree of the project with an empty build folder, at six threads
(54.7 min with the variant and the project's checks). The flow rebuilt
everything from synthesis. Its verdict was SIGNOFF FAIL, only because the
coverage goals had no figure to read and no pending row yet (22 passed,
open: bench, coverage, mutants, gatesim, size). The rows were added, and
run mends-5702a2a repeated the sign-off at commit 5702a2a on the same
build folder (35.1 min), where the flow redid no stage but the GDS merge,
and the routed DEF stayed byte for byte the same (SHA-256
0e9f9d68...6567c9cf). It ended SIGNOFF OPEN for sdp14 with 23 passed and
record 18 of 18, the variant passed coverage and mutants, and every project
check passed but the listed figure-opened, whose row make signoff did not
yet read at that commit (it does from commit 2cfb0ba). A first try of this
run at commit 4aeb8ca was cut off when a runaway planted-mutant simulation
filled the disk.

======================================  ==============  ================
figure (sign-off unless named)          release-2.0b    mends-5199348
======================================  ==============  ================
setup, SS, func                         +8.2 ps         +17.4 ps
hold, FF, func and shift                +4.5 ps         +3.3 ps
port register skew, SS                  25.0 ps         26.5 ps
power, TT, workload                     112.06 mW       112.22 mW
static IR drop, worst rail              1.24%           0.93%
standard-cell area                      16,972 um2      16,995 um2
wire length                             1.112 m         1.095 m
SLVT share (``vt_share.py``)            3.8%            10.3%
spares, share and reach                 1.27%, 26.5 um  1.27%, 25.7 um
worst routed bank stage                 192.3 ps        163.6 ps
compare points on random cycles         57              58
bench runs                              12 of 12        11 of 12
gate-level runs                         24 of 24        22 of 24
mutants, all and control (variant)      28/30, 16/20    27/30, 14/20
lines and branches (variant)            99.7%, 98.9%    99.3%, 97.8%
======================================  ==============  ================

The variant without the abort backlog case (``make signoff-nobacklog``)
gave the mutant and coverage rows. Control mutants meet the bar of 70%
with none to spare. Of the nine survivors, planted one at a time against
the rules bench (``make survivors``), the rules bench catches two, six
pass it, and one stops it without end (a stuck pending flag of the ingress
event queue).

Not checked: the twelve-bank configuration was not laid out, and its
workload's figure counted from ``connN_opened`` was not computed.

Abort backlog case
------------------

The locked testbench's abort backlog case keeps its stimulus (every lane
down, TAG_ABORT of tag 12 with 32 lines staged and of tag 13 with one, then
fourteen one-beat DATA packets back to back while the buffer manager holds
the credits that they need) and now fails on any cycle of that burst in
which ``s_axis_tready`` is low with a beat waiting. It reports "case not
reached" only if tag 13's ``crd_tag_done`` comes before the burst's last DATA
packet is taken. With it copied in (commit 8ed76bb), the seven rows that the
old case held in ``tb/pending`` and the variant went.

Run backlog-8ed76bb is ``make signoff SIGNOFF_RECORD=1`` at commit 8ed76bb
in the project's checkout, on the build folder of run mends-5199348, at six
threads (26.3 min with the project's checks). Synthesis ran again and gave
the same netlist, the flow redid only the GDS merge, and the routed DEF is
the same as mends-5199348's (SHA-256 0e9f9d68...6567c9cf). It ended
SIGNOFF OPEN for sdp14 with 27 passed and only the size check open, which
is listed; the recorded figures equal those of mends-5199348. Every project
check passed, with figure-opened a listed miss. ``make signoff-bench12``
beside it passed the twelve-bank configuration's lock, design and bench
checks, all twelve runs (bench time 45 s).

======================================  ================  ================
figure (sign-off)                       mends-5199348     backlog-8ed76bb
======================================  ================  ================
bench runs                              11 of 12          12 of 12
gate-level runs (synthesized, final)    22 of 24          24 of 24
mutants, all and control                27/30, 14/20      27/30, 14/20
                                        (variant)
lines and branches                      99.3%, 97.8%      99.3%, 97.8%
                                        (variant)
coverage goals                          listed            met
bench time                              50 s              52 s
======================================  ================  ================

The abort_empty case reported 0 cycles of ``s_axis_tready`` low with a
beat waiting in the logs of both runs, at 14 and at 12 banks. The nine
surviving mutants are the nine of the variant in mends-5199348, those that
``make survivors`` plants; control mutants meet the bar of 70% with none to
spare.

The sign-off's summary lines of run backlog-8ed76bb
(``build/signoff/full14``), with the figures line cut at its width::

   PASS  lock         3 of 3 items passed, 0 s
   OPEN  size         1 of 2 items passed, 48 s
   PASS  placement    4 of 4 items passed, 49 s
   PASS  structure    6 of 6 items passed, 57 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  grid         7 of 7 items passed, 81 s
   PASS  crossings    3 of 3 items passed, 168 s
   PASS  bench        15 of 15 items passed, 176 s
   PASS  macros       15 of 15 items passed, 193 s
   PASS  coverage     3 of 3 items passed, 216 s
   PASS  equiv        6 of 6 items passed, 228 s
   PASS  parasitics   3 of 3 items passed, 374 s
   PASS  electrical   13 of 13 items passed, 374 s
   PASS  slack        36 of 36 items passed, 389 s
   PASS  corners      11 of 11 items passed, 391 s
   PASS  lvs          7 of 7 items passed, 495 s
   PASS  exceptions   3 of 3 items passed, 1183 s
   PASS  constrained  19 of 19 items passed, 1184 s
   PASS  clocks       10 of 10 items passed, 1185 s
   PASS  sdc          20 of 20 items passed, 1185 s
   PASS  rtl          7 of 7 items passed, 1199 s
   PASS  gatesim      24 of 24 items passed, 1200 s
   PASS  power        3 of 3 items passed, 1228 s
   PASS  drc          3 of 3 items passed, 1242 s
   PASS  routing      6 of 6 items passed, 1270 s
   PASS  mutants      2 of 2 items passed, 1369 s
   PASS  ir           2 of 2 items passed, 1400 s
   PASS  goals        18 of 18 items passed, 0 s
   figures: bench_frame_cycles=262 bench_ingress_stalls=0 synth_cells=80803 die_area_um2=55178 core_area_um2=54168 cell_area_um2=16995 wire_length_um=1.0946e+06 power_mw=112.22 period_ns=0.889 setup_s
   SIGNOFF OPEN sdp14 (not signed off): 27 passed; open: size; not applicable: frozen, antenna, rebuilt, levels, faults, record

and of ``make signoff-bench12`` beside it::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        15 of 15 items passed, 100 s
   SIGNOFF PARTIAL sdp (not signed off): 3 passed; not run: coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
