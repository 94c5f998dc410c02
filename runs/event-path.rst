Ingress event path
==================

The block must take one ingress beat a cycle while credits last. In a run
of one-beat packets (TAG_OPENs, TAG_ABORTs, or the only DATA packet of a
short transfer) every beat is an event, and the path from the ingress to the
scheduler passed at most one event a cycle. A cycle in which it passed none
could not be made up before the run ended, and three waits made such cycles:

- A frame's event waited at the head of the ingress's eight-entry event
  queue until its lines were appended to the tag's chain, one a cycle, so a
  four-line frame held the head for four cycles after its last beat.
- A TAG_OPEN waited in the scheduler in every cycle in which a commit's
  write-back held the one write port of the context macro. As connections
  opened, the lanes' dispatches brought these write-backs in quick
  succession.
- A TAG_ABORT waited for a commit of its own tag to land.

After about eight lost cycles the queue was full and ``s_axis_tready`` fell
with a beat waiting.

Mend
----

The mend is commit fbf32a1.

- A frame's event leaves the ingress as soon as its last beat is judged
  good. An append queue of four frames appends its lines behind it. A frame
  of n lines takes at least 16(n-1)+1 beats, so no more than four lines ever
  wait, and the queue never fills (an assertion checks it).
- The append queue is shown to the scheduler (``app_pending``,
  ``app_pending_tag``). A tag shown there is neither committed nor flushed,
  so pops and the flush walk find whole frames.
- An open takes the context write port in the cycle after its take. A
  write-back that meets it waits for the next cycle without an open, the
  next commit waits until it has landed, and an open of the same tag
  supersedes a waiting write-back.
- An abort no longer waits for a commit of its own tag. Its clears win, and
  the committed frame counts as in flight.
- With no backlog left to hold, the ingress's event queue has two entries
  instead of eight.

Tests
-----

The rules testbench has two new cases, judged by its ingress_stall rule.
open_dispatch_stall stages three frames on each of tags 0 to 3, holds every
``connN_open`` answer, ends tag 4's DATA packet at c0-1 and gives
``connN_opened`` on all four lanes at c0+1, while TAG_OPENs of tags 10 to 41
and then their TAG_ABORTs arrive back to back from c0. open_all_stall does
the same with every free tag (118 beats). A not_reached rule fails a case
whose stimulus could not be placed as stated, and ``make rules-bad`` shows
it failing on a delayed answer. Cycles with ``s_axis_tready`` low and a beat
waiting (``make rules``, with ``RULES_RTL`` naming a folder that holds the
other commit's ``rtl/``, and ``make rules-r20``):

====================  ==============  ================  ==============
case                  release 2.0     commit a71c9d1    commit fbf32a1
====================  ==============  ================  ==============
open_dispatch_stall   77              5, first c0+22    0
open_all_stall        190             10, first c0+22   0
====================  ==============  ================  ==============

The counts are the same at 12 and at 14 banks, and the seven older cases
pass on both commits. The ingress unit testbench now follows the
scheduler's side of the contract, checks that ``app_pending`` shows exactly
the frames still appending, and runs a four-line DATA packet followed by
one-beat packets with no stall. The scheduler unit testbench drives
``app_pending`` from its ingress model, checks that no commit or flush
meets a tag shown a cycle before, and sends events one a cycle with opens
and aborts meeting commits, with ``ev_ready`` never low. Planted changes in
copies of the RTL (the commit or the flush ignoring ``app_pending``, a frame
shown a cycle too short or too long, an open or an abort waiting again, an
event queue of one entry behind a full flag) each failed one of these
benches. The top-level testbench passes all twelve runs at both bank
counts, with frame_cycles 262 and no ingress stall in the workload.

Layout
------

Run event-07061c4 is ``make signoff SIGNOFF_RECORD=1`` at commit 07061c4
(the mend and its notes) in the project's checkout, from an empty build
folder at six threads. The flow took 16.4 min and the sign-off with the
project's checks 26.3 min. Placement ended at -36.7 ps of setup by the
flow's own timing (-14.5 ps in run mends-5199348), on a path from a lane's
connection state into its lane queue, and global route at +14.6 ps. The ECO
stage added 21 hold buffers (hold at FF +2.0 to +6.1 ps, setup at SS +9.9
ps). The verdict was SIGNOFF OPEN for sdp14, 27 passed, with only the size
check open, which ``tb/pending`` lists. Every project check passed, with
figure-opened a listed miss.

Run event-4e98953 repeated ``make signoff SIGNOFF_RECORD=1`` at commit
4e98953 (the new size rows) on the same build folder. Synthesis gave the
same netlist and the flow redid only the GDS merge, so the routed layout is
that of run event-07061c4. It took 22.8 min with the project's checks and
ended SIGNOFF OPEN for sdp14, 27 passed, with only the size check open, and
every project check passed, with figure-opened a listed miss. Its figures
are those of run event-07061c4 but the bench time (48 s against 52 s), and
it renewed ``runs/signoff.csv``.

The sign-off's summary lines of run event-4e98953
(``build/signoff/full14``), with the figures line cut at its width::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 42 s
   OPEN  size         1 of 2 items passed, 42 s
   PASS  structure    6 of 6 items passed, 52 s
   PASS  grid         7 of 7 items passed, 75 s
   PASS  design       14 of 14 items passed, 95 s
   PASS  crossings    3 of 3 items passed, 166 s
   PASS  bench        15 of 15 items passed, 176 s
   PASS  macros       15 of 15 items passed, 189 s
   PASS  coverage     3 of 3 items passed, 213 s
   PASS  equiv        6 of 6 items passed, 222 s
   PASS  parasitics   3 of 3 items passed, 343 s
   PASS  electrical   13 of 13 items passed, 344 s
   PASS  slack        36 of 36 items passed, 354 s
   PASS  corners      11 of 11 items passed, 355 s
   PASS  lvs          7 of 7 items passed, 434 s
   PASS  gatesim      24 of 24 items passed, 974 s
   PASS  power        3 of 3 items passed, 977 s
   PASS  routing      6 of 6 items passed, 1022 s
   PASS  exceptions   3 of 3 items passed, 1094 s
   PASS  clocks       10 of 10 items passed, 1095 s
   PASS  constrained  19 of 19 items passed, 1095 s
   PASS  sdc          20 of 20 items passed, 1095 s
   PASS  drc          3 of 3 items passed, 1107 s
   PASS  ir           2 of 2 items passed, 1163 s
   PASS  mutants      2 of 2 items passed, 1205 s
   PASS  rtl          7 of 7 items passed, 1306 s
   PASS  goals        18 of 18 items passed, 0 s
   figures: bench_frame_cycles=262 bench_ingress_stalls=0 synth_cells=78929 die_area_um2=55178 core_are
   SIGNOFF OPEN sdp14 (not signed off): 27 passed; open: size; not applicable: frozen, antenna, rebuilt, levels, faults, record

======================================  ================  ================
figure (sign-off unless named)          backlog-8ed76bb   event-07061c4
======================================  ================  ================
setup, SS, func                         +17.4 ps          +8.6 ps
hold, FF, func and shift                +3.3 ps           +3.7 ps
port register skew, SS                  26.5 ps           30.9 ps
power, TT, workload                     112.22 mW         112.88 mW
static IR drop, worst rail              0.93%             1.16%
standard-cell area                      16,995 um2        16,940 um2
wire length                             1.095 m           1.129 m
cells, buffers and ties aside           80,361            78,587
SLVT share (``vt_share.py``)            10.3%             9.3%
spares, share and reach                 1.27%, 25.7 um    1.27%, 26.1 um
worst routed bank stage                 163.6 ps          233.2 ps
compare points on random cycles         58                57
mutants, all and control                27/30, 14/20      27/30, 15/20
lines and branches                      99.3%, 97.8%      99.3%, 98.0%
bench time                              52 s              52 s
frame_cycles from ``connN_opened``      291               295
======================================  ================  ================

The throughput counted from ``connN_opened`` moved from 291 to 295. The
cycles from ``connN_opened`` to a connection's first dword stay near 168 on
average, as before, but the workload's connections fall otherwise over the
lanes: 16, 10, 17 and 14 on lanes 0 to 3 against 12, 12, 12 and 15, and
lane 2's 17 connections set the figure. The mend changes when frame events
reach the scheduler, and with it the order of dispatch and of the openings.

The eight surviving mutants are those of run backlog-8ed76bb less the
ingress's pending flag, which the mend removed. ``make survivors`` plants
them one at a time against the rules testbench, which now catches four:
the send stop after a moved frame, a tag's received flag (through an
assertion of the block), the fence after a moved frame and the NAK flag's
clear. Four pass it: the CHANGING DATA POINTER bit after a resend, the output
register's reset value, the opening choice's bound-lane test and the open to
frames to be sent again.

Trial of a leaner form
----------------------

A trial took the mend further: one event register on each side of the path
(the scheduler takes every event in the cycle after it arrives, so neither
queue holds more), the open's context write straight from the event
register, and a commit check that waits only while the frame that it would
send is still appending (the frames shown for a tag are its newest, so the
oldest staged frame is whole once the tag has more frames staged than
shown). Synthesis gave 78,348 cells, buffers and ties aside, and the
workload's frame_cycles counted from ``connN_opened`` stayed at 295. The
scheduler unit testbench was extended to judge the counted check. It is not
in the design; ``runs/event-path-trial.patch`` keeps the RTL, flow and unit
testbench changes.

Its first layout (run event-af106e1, in a worktree, so without the lock
check) failed the port register skew: the first register of scan chain 7
(``g_fb[0].u_fb.u_ring.rd_ptr[1]``) sat 61.5 ps behind the mean clock
arrival at SS against the bound of 44.45 ps. The sign-off counts the
registers on ``scan_in`` and ``scan_out`` paths as port registers, and the
flow's port register step leaves them out. Setup was +1.6 ps and every other
check passed. With the step taking those registers too, the second layout
(commit 18185d7 of the trial) failed setup at SS by 4.5 ps on 8 endpoints
from ``lane0_tready`` into ``g_fb[0].u_fb.u_tx.skid_data``, whose clock the
step's second pass had left 36 ps early (13 groups left outside its window).
The flow's ECO stage read the same paths at +6.3 ps. The trial was set aside
there, with the mend laid out in its first form.

Not checked: the twelve-bank configuration was not laid out; its size
figure (76,587 cells, buffers and ties aside) is from ``make synth
PRODUCT=sdp`` and the sign-off's size check alone.
