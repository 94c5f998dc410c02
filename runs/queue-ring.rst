Lane queue ring
===============

Release 1.1 replaces the 16-entry shift lane queue by a 12-entry ring (plan,
Lane queue). This record covers the runs that judged the change before the
record and release runs. All are at commit ebe766f or later, with the same
floorplan, pins and flow settings as release 1.0.

Synthesis
---------

Run synth-q12 (``make synth``):

==========================  ===================  ===================
figure                      release-1            synth-q12
==========================  ===================  ===================
cells                       89,449               77,004
registers                   27,346               25,487
estimate of the layout      clock missed by 36   missed by 11 ps
                            ps
==========================  ===================  ===================

Most of the 1,859 registers saved are the four unused entries of each
queue, 112 kept bits and two flags each. ``count``, ``fill_pos`` and
``abort_left`` count to 12 and lose a bit each, and the ring adds three
4-bit pointers a lane. The tail follows from the head and ``count`` and has
no register. Before the tail register was dropped the
count was 25,515, over the 25,500 aimed at.

Synthesis ranks the path from the head pointer through the head multiplexer
into a partner lane's ``waiting`` as its worst (-324 ps with ideal clocks and
no buffering), since each pointer bit selects about 130 bits. Layout buffers
it and it meets timing (below).

Layout
------

The floorplan, pins, macro places, placement density (0.55) and routing
settings of release 1.0 are unchanged. We read the placement and the global
route before deciding on any change:

==========================================  ===========  ===========  ===========
figure                                      release-1    layout-2     layout-3
                                                         (released)   (withdrawn)
==========================================  ===========  ===========  ===========
utilization after detailed placement        54.2%        51.5%        51.5%
builder strip, cell density (routed)        42.5%        36.7%        37.2%
global route overflow after repair (edges)  26           2            4
hold buffers in the routed layout                        2,774        5,216
router violations                           0            0            0
worst setup at SS, flow's extraction        +8.4 ps      +29.3 ps     +25.2 ps
standard-cell area, sign-off                17,899 um2   16,271 um2   16,492 um2
power at TT, sign-off                       103.0 mW     102.44 mW    102.60 mW
port register skew at SS, sign-off          25.6 ps      17.0 ps      53.1 ps
==========================================  ===========  ===========  ===========

The builder strip is the 69.6 um east of the east bank column, less the
frame buffers. The smaller builders leave it sparser and the congestion near
the lane pins is gone, and timing has margin, so no floorplan setting called
for a change. The placed picture shows the room between the frame buffer
pairs.

Run layout-1 was the first layout of the ring, with the serializer still
taking the cdp mark of a rewind cycle through the send multiplexer. Its
``--only slack,electrical`` sign-off passed with setup +29.9 ps at SS and
hold +7.7 ps at FF. Worst setup at SS of the queue's endpoints there,
against release-1:

==============================  ===========  ===========
endpoint                        release-1    layout-1
==============================  ===========  ===========
``u_queue.waiting``             +55.5 ps     +56.3 ps
``u_queue.started``             +60.8 ps     +71.6 ps
``u_ring.filled``               +48.9 ps     +65.5 ps
``u_queue.count``               +73.3 ps     +97.8 ps
entry storage                   +73.3 ps     +63.8 ps
``u_queue.cdp_flag``            +113.6 ps    +60.5 ps
``u_queue.drop_flag``           +64.0 ps     +72.6 ps
``u_tx.cdp``                    +173.1 ps    +86.0 ps
==============================  ===========  ===========

Run layout-2 is the final RTL (send reads the registered cdp flag alone)
through the same flow and the new ECO stage. The stage found every end
within its margins (setup +29.33 ps at SS, hold +9.71 ps at FF by its own
extraction) and left the routed database unchanged. Its whole sign-off with
``--record`` (run record-ring) passed every check and goal.

The landing checks then failed the floorplan check of layout-2's placed
design: the reset synchronizer's second stage ended scan chain 3, because
the first stage had fallen second from the end. The reorder after the clock
tree moves both stages off the chain ends, so the routed chains are sound
(the scan shift check of the routed netlist finds them at flops 161 and 162
of chain 3). A stitch rule that kept both stages off the ends already at
placement (commit b114ccd) gave layout-3. That small change of the placed
netlist gave another clock tree, with its latency spread 325 to 355 ps
against 313 to 341, hold misses before repair at 1,026 ends (491 in
layout-2), the worst into the banks' ``read_dest`` registers, and so nearly
twice the hold buffers. Cell area and power rose by 221 um2 and 0.16 mW,
still within the targets, but its whole sign-off with ``--record`` (run
record-1.1) failed the port register skew: four port registers, the first
lane 2's ``laneN_up`` register at 53.1 ps from the mean arrival at SS,
against a bound of 44.5 ps. Layout-3's own port register step in the clock
tree hook had left 153 registers outside its 10 ps window, against 95 in
layout-2.

We went back to the previous stitch rule (commit a712b33), whose layout
(layout-2, run record-ring) passes every check, with a port register skew
of 17.0 ps, and list the floorplan check of the placed design as a miss in
``tb/pending``. A stitch that keeps both stages off the ends and a port
register step that reaches every outlier are left for a later release.

ECO stage
---------

``make eco`` was tried on the layout of run release-1 (a copy of its build):
unchanged there, the routed DEFs of its input and output equal byte for
byte. A trial with a 15 ps hold margin added 1,609 hold buffers, resized 9
cells, rerouted 3,233 nets with 0 router violations in about 45 s of the
stage, and the sign-off (``--only slack,electrical``) then read setup +5.2 ps
and hold +11.5 ps, from +6.0 and +6.7. A 1 um short planted on M2 of a copy
failed the stage at the router's check. The committed margins are 5 ps for
setup and 6 ps for hold, above the 3.2 and 5.5 ps by which the sign-off read
worse than the stage's own extraction in these runs.

Function
--------

- The locked top-level bench passes its twelve runs on the ring (run
  function-1, and ``make bench``).
- The queue's unit testbench has eleven cases and a model of the queue's
  contract, with release 1.0's queue in lockstep; the frame builder's unit
  testbench runs the same lockstep on both lanes. All pass. Bad copies of
  the queue (a wrong cdp mark, a drop of the wrong tag, the fill position
  off by one, the pointers left on the old head at a rewind, the pop's flag
  clear winning over the write-back) each failed a case and the lockstep.
- Two differences from release 1.0 are by design, and the lockstep counts
  them only where a user could see them: both readies fall at 12 entries,
  where the caps present no request, and the serializer's cdp read leaves
  out the mark of a rewind cycle, in which no frame starts.

Run function-1 (``signoff run --only lock,design,bench,coverage,mutants``,
locked bench alone) caught 28 of 30 mutants and 16 of 20 control mutants,
with 99.6% of lines and 98.7% of branches covered. The survivors:

======  ==================================================  ==============================
number  mutant                                              unit testbench
======  ==================================================  ==============================
3       lane 2 queue, ``cdp_flag[2]`` stuck at 0            caught: queue cases abort and
                                                            random (model and lockstep),
                                                            frame builder lockstep
6       lane 3 serializer, ``skid_valid`` reset value       not a queue mutant; release
                                                            1.0 survivor, shows at no
                                                            output
91      scheduler, ``all_rx[13]`` stuck at 1                release 1.0 survivor
97      opening choice, ``bound_lane[t] == lane`` inverted  release 1.0 survivor
102     line manager, ``flush_request`` stuck at 0 in       release 1.0 survivor
        ``rel_ready``
109     lane 1 builder, ``exp_ready`` stuck at 1 in         caught: frame builder case
        ``exp_fire``                                        abort pair
======  ==================================================  ==============================

The draw moved with the queue's new text, so the numbers differ from release
1.0's, where 103 was the line manager's survivor. Each queue survivor was run
as a scratch copy of the RTL through the unit testbenches.

Netlist against RTL
-------------------

The sign-off's rtl check (run rtl-1) passed, but 52 of its 78,275 compare
points rest on 20,000 random cycles rather than on a proof, against 34 in
release 1.0: bits 2 to 12 of ``waiting`` in every lane and bits 6 to 10 of
``started`` in some. Both registers take five-operand sums whose operands
now come through the head and send multiplexers, and the proof's effort limit
ends before them. Our own equivalence check (``make equiv-synth``) proves the
same netlist equal to the RTL with no point left to simulation.
