One testbench for every case
============================

At a release the sign-off counts the mutants and the coverage of the
design's own bench only, and that bench allows twelve runs. The top-level
bench held twelve runs, and ten directed cases ran as a second bench, so
the release bar saw 22 of 30 caught in the ``all`` draw (73.3%, bar 85%).

Change
------

- ``+test=`` takes a comma-separated list of cases. Each case starts from a
  reset of the block through ``rst_n``, a bench restored to its power-on
  state and a new reference model, and prints its own summary and a line
  ``CASE <name> PASS`` or ``CASE <name> FAIL (<n> errors)``. The first
  failed case ends the run with ``BENCH FAIL``. A case run inside a list
  prints the same lines, cycle counts included, as the same case run alone.
- The 23 cases (the 22 earlier ones and ``queue_fill``) are grouped into
  the twelve runs of ``design.json``, and the second bench is gone.
- Four survivors of the earlier draw got a better test, or a reason why no
  test can catch them (below).
- To keep the runs short, ``starve``, ``ports``, ``lane_blip`` and
  ``ring_stall`` send shorter transfers. Each keeps its guard that fails
  the case when its condition is not reached.

Run prerel is ``signoff run signoff/sdp.toml --only
design,bench,coverage,mutants -j 12`` at commit 46e8ea9, the commit of the
release run. A release run cannot take ``--only``, so this run used the
normal bars. With a single bench the release bars count the same runs.

::

    PASS  bench        15 of 15 items passed, 155 s
            note: the runs took 62 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 173 s
    PASS  mutants      2 of 2 items passed, 493 s

================================  ==================  ==================
figure                            signoff-final       prerel
================================  ==================  ==================
runs in the design's bench        12 (+10 second)     12
mutants, all, design's bench      21 of 30 (70.0%)    28 of 30 (93.3%)
mutants, all, both benches        23 of 30            (one bench)
mutants, control, design's bench  14 of 20 (70%)      17 of 20 (85%)
lines, branches                   99.3%, 98.0%        99.6%, 98.7%
bench time, sign-off's figure     18.7 s              62 s
bench time, serial, idle machine  not measured        41.7 s
================================  ==================  ==================

The serial time is the sum of the twelve runs in ``make bench`` on an idle
machine. The sign-off's figure (62 s) adds the runs' times while twelve run
side by side. Both are over the 40 s at which the sign-off aims. The
cases add up to about 415 us of simulated time, and the simulator gives
about ten microseconds a second on this design. A further cut would need
shorter sweeps in the cases, which were left whole.

Survivors
---------

======  ===========================================  =================================
mutant  change                                       why no run catches it
======  ===========================================  =================================
6       ``skid_valid`` of lane 3 resets to 1         ``armed`` is 0 after reset, so
                                                     ``send_ok`` is low in the first
                                                     cycle and clears it before any
                                                     output can show it
18      clock of lane 2 queue entry 13 stuck at 1    ``LQ_CAP`` and ``PORT_CAP`` hold
                                                     a lane pair to 12 frames, so
                                                     entries 12 to 15 never load
91      ``all_rx[13]`` stuck at 1 in ``c_all_rx``    matters only when tag 13 commits
                                                     with two frames staged and not all
                                                     received; seen once, with no
                                                     change in the pick
97      ``bound_lane[t] == lane`` inverted in        frames waiting in the lane's own
        ``cand_avail``                               queue take precedence over the
                                                     choice, so the outputs match
103     ``flush_request`` stuck at 0 in              needs a flush pulse, a held
        ``rel_ready``                                release and a waiting retire in
                                                     one cycle, which the pins cannot
                                                     force
======  ===========================================  =================================

Mutants 6 and 18 change no output under any legal input, by the reasoning
above, but the sign-off's own proof did not settle them within its time, so
they count as survivors. The first version of ``queue_fill`` expected a
lane queue to hold 16 frames and failed on the unchanged RTL. The caps in
the plan allow 12, so the case now checks that every lane holds 12. The
four unused entries of each lane queue are left in the frozen RTL.

The new and changed checks:

- ``drr`` has a first round with tag 49, which catches mutant 11 (the
  rotating pick skips tag 49).
- ``chain_race`` runs complement pairs of tags at offsets 7 to 9 of the
  race between a pop of a chain's tail and an append to it, with a filler
  packet so that the new line differs from the stale next pointer. It
  catches mutant 9 (the race missed for tags with bit 2 set).
- ``abort_empty`` ends with one-beat DATA packets held behind a second
  TAG_ABORT, which fill the ingress event queue until ``s_axis_tready``
  falls. It catches mutant 99.
