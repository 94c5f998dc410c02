Integration runs before the whole sign-off
==========================================

The power grid (run grid-2), the chain order and port clock work (route-phys1)
and the RTL changes of the review cases were first put together in
throw-away clones of the repository, each built from scratch with
``make finish routed`` and judged with ``signoff run --only`` on its own
output folder.

integ1 (commit 4dda2df, eight threads) joined the grid and the clock tree
work on the RTL with tag ports and the rotating opening rule. The flow took
5 minutes to GDS. Crossings passed (3 of 3), and so did slack (setup
+37.4 ps at SS, hold +3.5 ps at FF). Electrical failed on one item::

  fail port_buffers: 2 ports meet logic with no buffer or pad between: lane0_tready, lane2_up

Setup repair after the clock tree removes buffers that it finds on a path
(RSZ-0059, 1,837 removed), and port buffers were among them. The clock tree
stage now holds every port net whose only cell is its buffer.

integ2 (commit 4f89d34 with the dispatch lead, and every port net held)
kept its port buffers, but holding the scan inputs' nets, which reach their
first flop directly, left no place for hold buffers: four shift-mode hold
misses from ``scan_in[1]`` (-38 ps at TT). Setup read +0.8 ps at SS. The hold
was then limited to nets that hold only their buffer.

integ3 (the same RTL, the final rule, six threads) passed slack and
electrical, and the flow took 5 minutes.

======  ===========  ==========  ==========  ===========  =============  ========
run     commit       setup (ps)  hold (ps)   electrical   GR overflow    DRC
======  ===========  ==========  ==========  ===========  =============  ========
integ1  4dda2df      +37.4       +3.5        2 ports      14 edges       0
integ2  4f89d34      +0.8        -50.1       pass         30 edges       0
integ3  bb5a3a6      +6.0        +6.7        pass         26 edges       0
======  ===========  ==========  ==========  ===========  =============  ========

Setup and hold are sign-off figures (setup at SS with 5% OCV and 27 ps,
hold at FF with 8 ps, both modes). Overflow is counted against the global
router's adjusted capacity; no edge was short of real tracks, and the router
finished with no violation. integ3 has 111,355 cells with taps and fill,
4,503 hold buffers (2,050 after the tree, 2,453 at global route) and 2.3%
SLVT.

The worst setup path of integ2 and integ3 runs from ``laneN_tready`` to the
output skid registers of its builder. The input's budget leaves 311 ps
inside the block, and the pin feeds the enables of about 70 registers. It
read +37.4 ps in integ1 and moves by tens of picoseconds between
placements, so it is the path to watch. Not run in these clones: the
function checks, equivalence, power and IR, DRC and LVS.
