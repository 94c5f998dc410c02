Runs
====

One row for each run of the flow that decided something. WNS and TNS are
setup at SS with the flow's constraints (5% derates, 27 ps uncertainty),
hold is at the fast corner where the run reached the clock tree, and area
is standard-cell area without taps. Commits are those of the RTL and flow
that the run used; runs made while the RTL was still being completed name
the nearest commit and say so in their record.

The workload at other bank counts is in bank-sweep.rst.

Runs synth-n14 to route14-e, bank-seed-14, and the first record-2.0 and
release-2.0 were made at commits of an earlier history of this branch that
the repository did not keep: the machine that held them was shut down before
they were pushed. Their content was committed again unchanged as 9b36483
(RTL and bench), ae190e1 (tool include) and c75b959 (flow and
configurations). Their rows name those lost commits, marked "not kept", as
identifiers only; ``git show`` does not find them. Runs record-2.0b and
release-2.0b repeat the record and release runs at kept commits.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synth-n12
     - e10793b
     - synthesis, 87,812 cells
     - -7 (estimate)
     - 
     - 
     - 
     - 
     - 13,581
     - synth-trial.rst
   * - synth-n10
     - e10793b
     - synthesis, 82,700 cells
     - -12 (estimate)
     - 
     - 
     - 
     - 
     - 13,237
     - synth-trial.rst
   * - place-1
     - before e10793b
     - global placement
     - -55.4
     - -163.1
     - -9.9 (SS, no repair)
     - 
     - 
     - 16,749
     - place-trial.rst
   * - place-2
     - before e10793b
     - global placement
     - -49.9
     - -268.7
     - -10.0 (SS, no repair)
     - 
     - 
     - 16,688
     - place-trial.rst
   * - place-3
     - e10793b
     - global placement
     - +2.9
     - 0
     - -10.3 (SS, no repair)
     - 0.099 (placement)
     - 
     - 16,641
     - place-trial.rst
   * - route-a
     - 5aa4d9a + hooks
     - clock tree
     - 
     - 
     - -70 (FF)
     - 
     - 
     - 
     - route-first.rst
   * - route-b
     - 5aa4d9a + hooks
     - clock tree
     - 
     - 
     - -200 (FF)
     - 
     - 
     - 
     - route-first.rst
   * - route-d
     - 99360aa + hooks
     - GDS
     - +26.5
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 
     - route-first.rst
   * - route-e
     - 99360aa + 4e272b6
     - GDS, whole sign-off
     - +42.6 (sign-off)
     - 0
     - +1.6 (FF, sign-off)
     - 0
     - 0 (58 unconfirmed)
     - 17,948
     - route-first.rst
   * - route-phys1
     - 654ef88 + scheduler changes then in progress
     - GDS; sign-off slack, electrical and routing
     - +31.0 (sign-off)
     - 0
     - +1.5 (FF, sign-off)
     - 0 (14 edges over adjusted capacity)
     - 0
     - 17,550
     - route-closure.rst
   * - route-phys2
     - as route-phys1, taps at 20 ps, margin -1 ps at global route
     - GDS
     - +3.9 (flow)
     - 0
     - +0.12 (FF, flow)
     - 
     - 
     - 17,474
     - route-closure.rst
   * - route-phys3
     - as route-phys1, taps at 20 ps
     - GDS
     - +2.8 (flow)
     - 0
     - +8.3 (FF, flow)
     - 
     - 
     - 17,573
     - route-closure.rst
   * - synth-units
     - 654ef88
     - synthesis with module boundaries kept
     - 
     - 
     - 
     - 
     - 
     - 
     - synth-units.rst
   * - bank-swap
     - 654ef88
     - global placement, two floorplans
     - -14.7 and -13.0 (no repair)
     - -34.0 and -36.4
     - 
     - 
     - 
     - 
     - bank-swap.rst
   * - grid-0
     - 26071f3 + scheduler changes then in progress, old grid
     - GDS, sign-off ir
     - +2.8 (flow)
     - 0
     - +8.3 (FF, flow)
     - 24
     - 0
     - 17,787
     - ir-grid.rst
   * - grid-1
     - 26071f3 + scheduler changes then in progress
     - GDS
     - +5.0 (flow)
     - 0
     - +5.6 (FF, flow)
     - 59
     - 0
     - 17,822
     - ir-grid.rst
   * - grid-2
     - 26071f3 + scheduler changes then in progress
     - GDS, sign-off ir, grid, macros
     - +19.7 (flow)
     - 0
     - -0.4 (FF, flow)
     - 9
     - 0
     - 17,696
     - ir-grid.rst
   * - integ1
     - 4dda2df
     - GDS; sign-off crossings, slack, electrical
     - +37.4 (sign-off)
     - 0
     - +3.5 (FF, sign-off)
     - 14 edges (adjusted capacity)
     - 0
     - 
     - integration.rst
   * - integ2
     - 4f89d34, every port net held
     - GDS; sign-off slack, electrical
     - +0.8 (sign-off)
     - 0
     - -50.1 (shift, FF, sign-off)
     - 30 edges (adjusted capacity)
     - 0
     - 
     - integration.rst
   * - integ3
     - bb5a3a6, six threads
     - GDS; sign-off slack, electrical
     - +6.0 (sign-off)
     - 0
     - +6.7 (FF, sign-off)
     - 26 edges (adjusted capacity)
     - 0
     - 
     - integration.rst
   * - signoff-final
     - 8354237, clean checkout, six threads
     - GDS, whole sign-off (FAIL: mutants; open: power, ir)
     - +6.0 (sign-off)
     - 0
     - +6.7 (FF, sign-off)
     - 26 edges (adjusted capacity)
     - 0
     - 17,899
     - signoff-final.rst
   * - ir-final
     - 8354237, layout of signoff-final, scratch limits
     - sign-off ir only
     - 
     - 
     - 
     - 
     - 
     - 
     - signoff-final.rst
   * - power-final
     - 8354237, layout of signoff-final, corrected limits
     - sign-off power and ir only (both pass)
     - 
     - 
     - 
     - 
     - 
     - 
     - power-ir.rst
   * - power-record
     - 8354237, as power-final, with --record
     - sign-off power and ir only
     - 
     - 
     - 
     - 
     - 
     - 
     - power-ir.rst
   * - prerel
     - 46e8ea9
     - sign-off design, bench, coverage, mutants (pass)
     - 
     - 
     - 
     - 
     - 
     - 
     - bench-fold.rst
   * - release-1
     - 46e8ea9, project checkout, empty build folder, six threads
     - GDS, whole sign-off under the release bars (PASS)
     - +6.0 (sign-off)
     - 0
     - +6.7 (FF, sign-off)
     - 26 edges (adjusted capacity)
     - 0
     - 17,899
     - release-1.rst
   * - synth-q12
     - ebe766f
     - synthesis, 77,004 cells, 25,487 registers
     - -11 (estimate)
     - 
     - 
     - 
     - 
     - 
     - queue-ring.rst
   * - layout-1
     - ebe766f before the send read's cdp change
     - GDS, sign-off slack and electrical (pass)
     - +29.9 (sign-off)
     - 0
     - +7.7 (FF, sign-off)
     - 2 edges
     - 0
     - 
     - queue-ring.rst
   * - function-1
     - ebe766f
     - sign-off lock, design, bench, coverage, mutants (pass)
     - 
     - 
     - 
     - 
     - 
     - 
     - queue-ring.rst
   * - rtl-1
     - ebe766f
     - sign-off rtl (pass, 52 points on random cycles)
     - 
     - 
     - 
     - 
     - 
     - 
     - queue-ring.rst
   * - record-ring
     - cd49e0c, layout-2
     - GDS, ECO stage (unchanged), whole sign-off with --record (PASS)
     - +30.8 (sign-off)
     - 0
     - +7.3 (FF, sign-off)
     - 2 edges
     - 0
     - 16,271
     - queue-ring.rst
   * - layout-3
     - b114ccd
     - GDS, ECO stage (unchanged), sign-off size, placement, routing, slack, power
     - +26.9 (sign-off)
     - 0
     - +6.7 (FF, sign-off)
     - 4 edges
     - 0
     - 16,492
     - queue-ring.rst
   * - record-1.1
     - b114ccd, layout-3
     - whole sign-off with --record (FAIL: port register skew 53.1 ps); withdrawn
     - +26.9 (sign-off)
     - 0
     - +6.7 (FF, sign-off)
     - 4 edges
     - 0
     - 16,492
     - queue-ring.rst
   * - release-1.1
     - 545a113, project checkout, empty build folder, six threads
     - GDS, ECO stage (unchanged), whole sign-off under the release bars (PASS)
     - +30.8 (sign-off)
     - 0
     - +7.3 (FF, sign-off)
     - 2 edges
     - 0
     - 16,271
     - release-1.1.rst
   * - r11
     - 4586a34, rebuild of release 1.1 from a clean build folder
     - GDS, sign-off with signoff/sdp.toml (28 passed; lock failed before the ECO's limits were copied in)
     - +30.8 (sign-off)
     - 0
     - +7.3 (FF, sign-off)
     - 2 edges
     - 0
     - 16,271
     - eco1.rst
   * - eco1-a
     - 4f59d0b with a first layout script, not committed
     - ECO 1 applied, post-route ECO stage
     - +29.3 (stage)
     - 0
     - +9.7 (FF, stage), -1.98 before repair
     - 
     - 0
     - 
     - eco1.rst
   * - eco1-b
     - 4f59d0b with a second layout script, not committed
     - ECO 1 applied, post-route ECO stage; withdrawn
     - +6.2 (stage), -76 before repair
     - 
     - +9.7 (FF, stage)
     - 
     - 0
     - 
     - eco1.rst
   * - eco1-c
     - 5a1bced
     - ECO 1, sign-off groups logic, timing, layout: slew limit failed on six pins
     - +29.3 (stage)
     - 0
     - +9.7 (FF, stage)
     - 
     - 0
     - 
     - eco1.rst
   * - record-eco1
     - 83a497c
     - ECO 1 on release 1.1, whole sign-off of sdp_eco1 with --record (PASS)
     - +31.1 (sign-off)
     - 0
     - +7.3 (FF, sign-off)
     - 
     - 0
     - 16,276
     - eco1.rst
   * - release-1.2
     - ae75409, project checkout, empty build folder, six threads
     - release 1.1 rebuilt, ECO 1 applied, whole sign-off of sdp_eco1 under the release bars (PASS)
     - +31.1 (sign-off)
     - 0
     - +7.3 (FF, sign-off)
     - 
     - 0
     - 16,276
     - eco1.rst
   * - spares-1
     - 83f580a
     - GDS with spare cells, old port step; hold repair padded met ends
     - +17.4 (stage)
     - 
     - +7.1 (FF, stage)
     - 
     - 0
     - 16,739
     - release-1.3.rst
   * - spares-4, trial-spares4
     - dc317ef
     - GDS with spares, hold repair at missed ends only; ``--only`` sign-off: power 103.57 mW
     - +23.3 (sign-off)
     - 0
     - +4.6 (FF, sign-off)
     - 
     - 0
     - 16,519
     - release-1.3.rst
   * - x1, trial-x1
     - b181837 with ``-max_slew 45`` on make's command line
     - GDS with spares, leaves at 45 ps of slew; ``--only power,clocks,slack``: about 102.1 mW
     - +17.7 (stage)
     - 
     - +6.1 (FF, stage)
     - 
     - 0
     - 16,330
     - release-1.3.rst
   * - layout-nospares, trial-nospares7
     - abd35ce, ``SDP_SPARES=0``
     - GDS without spares; ``--only power,clocks,slack``
     - +18.3 (sign-off)
     - 0
     - +3.6 (FF, sign-off)
     - 
     - 0
     - 16,209
     - release-1.3.rst
   * - record-1.3
     - abd35ce
     - GDS with spares (layout-spares), whole sign-off with --record
     - +30.5 (sign-off)
     - 0
     - +5.5 (FF, sign-off)
     - 
     - 0
     - 16,337
     - release-1.3.rst
   * - release-1.3
     - 4c445ab, project checkout, empty build folder, six threads
     - GDS with spares, whole sign-off under the release bars (PASS); routed DEF equal to record-1.3's
     - +30.5 (sign-off)
     - 0
     - +5.5 (FF, sign-off)
     - 
     - 0
     - 16,337
     - release-1.3.rst
   * - eco2-binding-1
     - 9360caa's stage, first binding (old decode gates tapped)
     - ECO 2 routed, stage timing only
     - -44.6 (stage)
     - 
     - +6.1 (FF, stage)
     - 
     - 0
     - 16,337
     - eco2.rst
   * - eco2-binding-2
     - state rebuilt from three flops, 250 ps asked of the mapping
     - ECO 2 routed, stage timing only
     - -6.8 (stage)
     - 
     - +6.1 (FF, stage)
     - 
     - 0
     - 16,337
     - eco2.rst
   * - eco2-trial
     - 4191522's binding before the port-net fix; whole sign-off with the locked bench
     - ECO 2 routed; FAIL on ``frozen`` (M1 listed as untouched) and ``record`` (no row yet)
     - +31.4 (sign-off)
     - 0
     - +5.5 (FF, sign-off)
     - 
     - 0
     - 16,337
     - eco2.rst
   * - record-1.4
     - 59ac451
     - release 1.3 rebuilt, ECO 2, whole sign-off with --record (PASS)
     - +31.4 (sign-off)
     - 0
     - +5.5 (FF, sign-off)
     - 
     - 0
     - 16,337
     - eco2.rst
   * - release-1.4
     - 54419d0, project checkout, empty build folder, six threads
     - release 1.3 rebuilt, ECO 2, whole sign-off under the release bars (PASS); ECO'd routed DEF equal to record-1.4's
     - +31.4 (sign-off)
     - 0
     - +5.5 (FF, sign-off)
     - 
     - 0
     - 16,337
     - eco2.rst
   * - synth-n14
     - 1b78d82 (not kept)
     - synthesis at 14 banks, 79,460 cells, 26,200 registers
     - -13 (estimate)
     - 
     - 
     - 
     - 
     - 12,922
     - sdp14.rst
   * - route14-a
     - 1b78d82 (not kept), 8 threads
     - routed; whole sign-off FAIL on equiv (scan reorder), power and IR not run
     - +29.6 (sign-off)
     - 
     - +3.8 (FF, sign-off)
     - 22 tracks (M6 21, M4 1)
     - 0
     - 16,207 (placed)
     - sdp14.rst
   * - route14-b
     - the strips of 6f73633 (not kept) as soft and partial, scan fix, port step last; 8 threads
     - routed; DEF refused by the sign-off's reader
     - +6.5 (ECO stage)
     - 
     - +6.0 (ECO stage)
     - 2 tracks, free tracks left
     - 0
     - 
     - sdp14.rst
   * - route14-c
     - as route14-b, strips removed after global placement
     - stopped at the port register step (5 groups left)
     - 
     - 
     - 
     - 
     - 
     - 
     - sdp14.rst
   * - route14-d
     - 6f73633 (not kept) with the port step last; 8 threads
     - routed; whole sign-off passed every check but record (no row yet); port register skew 22.3 ps
     - +8.3 (sign-off)
     - 0
     - +3.7 (FF, sign-off)
     - 2 tracks, free tracks left
     - 0
     - 16,939
     - sdp14.rst
   * - route14-e
     - 85808e0 (not kept), 6 threads
     - routed; port step in two passes
     - +6.6 (ECO stage)
     - 
     - +6.1 (ECO stage)
     - 2 tracks, free tracks left
     - 0
     - 16,212 (placed)
     - sdp14.rst
   * - bank-seed-14, seed-swap-*
     - 1b78d82 (not kept) with the strips
     - global placement, seed and three bank exchanges
     - -62.4 to +11.8 (after repair)
     - 
     - 
     - 
     - 
     - 
     - bank-seed-14.rst
   * - record-2.0
     - ada4566 (not kept), six threads (route14-e's layout)
     - routed, whole sign-off with --record (PASS) and every project check
     - +8.2 (sign-off)
     - 0
     - +4.5 (FF, sign-off)
     - 2 tracks, free tracks left
     - 0
     - 16,972
     - sdp14.rst
   * - release-2.0
     - 622eb62 (not kept), project checkout, empty build folder, six threads
     - rebuilt from synthesis, whole sign-off under the release bars (PASS); routed DEF equal to record-2.0's; its commit was lost before landing
     - +8.2 (sign-off)
     - 0
     - +4.5 (FF, sign-off)
     - 2 tracks, free tracks left
     - 0
     - 16,972
     - sdp14.rst
   * - record-2.0b
     - c75b959, empty build folder, six threads (28.3 min)
     - rebuilt from synthesis, whole sign-off with --record (PASS, 28 passed) and every project check; every figure equal to record-2.0's
     - +8.2 (sign-off)
     - 0
     - +4.5 (FF, sign-off)
     - 2 tracks, free tracks left
     - 0
     - 16,972
     - sdp14.rst
   * - release-2.0b
     - a945c7d, project checkout, empty build folder, six threads (24.0 min)
     - rebuilt from synthesis, whole sign-off under the release bars (PASS, 29 passed, record 18 of 18) and every project check; routed DEF equal to record-2.0b's
     - +8.2 (sign-off)
     - 0
     - +4.5 (FF, sign-off)
     - 2 tracks, free tracks left
     - 0
     - 16,972
     - sdp14.rst
   * - placed12-2.0
     - a945c7d, ``make placed PRODUCT=sdp``, six threads
     - twelve-bank configuration through placement; 85,248 cells, 51.7% utilization, 6.8% SLVT
     - -58.7 (placed, before repair)
     - -100.2
     - -10.1 (placed)
     - 
     - 
     - 15,761 (placed)
     - 
   * - signoff-31540db
     - 31540db (flow restarts by content), a clone, empty build folder, six threads (32.3 min)
     - rebuilt from synthesis, whole sign-off (PASS, 28 passed, record 18 of 18, lock not applicable in a clone) and every project check; routed DEF equal to release-2.0b's
     - +8.2 (sign-off)
     - 0
     - +4.5 (FF, sign-off)
     - 2 tracks, free tracks left
     - 0
     - 16,972
     - 
   * - trial-sched
     - 1ab0d60 (work branch, not kept), ``make place placed``, six threads
     - the scheduler's mends through placement; 88,755 cells, 53.9% utilization, 6.8% SLVT
     - +5.7 (placed)
     - 0
     - -6.6 (placed)
     - 
     - 
     - 16,261 (placed)
     - sdp14-mends.rst
   * - trial-prefill
     - first-frame trial with the ingress mend (work branch, not kept), six threads (7.9 min)
     - whole flow; ECO stage by the flow's own timing
     - +14.5 (flow)
     - 
     - +6.2 (FF, flow)
     - 
     - 0
     - 
     - sdp14-mends.rst
   * - mends-5199348
     - 5199348, a worktree of the project, empty build folder, six threads (54.7 min)
     - rebuilt from synthesis, whole sign-off with --record (FAIL on the coverage goals, not yet listed; 22 passed; open: bench, coverage, mutants, gatesim, size), the variant and every project check
     - +17.4 (sign-off)
     - 0
     - +3.3 (FF, sign-off)
     - 
     - 0
     - 16,995
     - sdp14-mends.rst
   * - mends-5702a2a
     - 5702a2a, the same worktree and build folder as mends-5199348, six threads (35.1 min)
     - whole sign-off (OPEN, 23 passed, record 18 of 18; open: bench, coverage, mutants, gatesim, size, goals, all listed), the variant (coverage and mutants pass) and every project check but the listed figure-opened, which still failed make signoff at that commit; the flow redid only the GDS merge, routed DEF equal to mends-5199348's
     - +17.4 (sign-off)
     - 0
     - +3.3 (FF, sign-off)
     - 
     - 0
     - 16,995
     - sdp14-mends.rst
   * - backlog-8ed76bb
     - 8ed76bb, the project's checkout on the build folder of mends-5199348, six threads (26.3 min)
     - whole sign-off with --record and the locked bench's new abort backlog case (OPEN, 27 passed; open: size, listed), and every project check, figure-opened a listed miss; synthesis gave the same netlist, the flow redid only the GDS merge, routed DEF equal to mends-5199348's, record file unchanged
     - +17.4 (sign-off)
     - 0
     - +3.3 (FF, sign-off)
     - 
     - 0
     - 16,995
     - sdp14-mends.rst
   * - event-07061c4
     - 07061c4, the project's checkout, empty build folder, six threads (16.4 min flow, 26.3 min sign-off and checks)
     - rebuilt from synthesis with the event path mend, whole sign-off with --record (OPEN, 27 passed; open: size, listed) and every project check, figure-opened a listed miss; placement -36.7 ps by the flow's timing, global route +14.6 ps, ECO stage 21 hold buffers
     - +8.6 (sign-off)
     - 0
     - +3.7 (FF, sign-off)
     - 4 tracks on 4 edges, none short
     - 0
     - 16,940
     - event-path.rst
   * - event-af106e1
     - af106e1 of a trial branch (not kept), a worktree, empty build folder, six threads (22.1 min sign-off and checks)
     - single event registers and the commit check by counts, whole sign-off (FAIL: port register skew 61.5 ps on the head of scan chain 7, and its goal; 24 passed; lock not applicable in a worktree)
     - +1.6 (sign-off)
     - 0
     - +4.6 (FF, sign-off)
     - 
     - 0
     - 16,676
     - event-path.rst
   * - event-18185d7
     - 18185d7 of the same trial branch, the project's checkout, empty build folder, six threads
     - the trial with the scan chains' end registers in the port register step; sign-off stopped after its slack check failed setup at SS on 8 endpoints from lane0_tready
     - -4.5 (sign-off)
     - -15.2
     - met (sign-off slack check)
     - 
     - 
     - 
     - event-path.rst
   * - event-4e98953
     - 4e98953, the project's checkout on the build folder of event-07061c4, six threads (22.8 min)
     - whole sign-off with --record (OPEN, 27 passed; open: size, listed) and every project check, figure-opened a listed miss; synthesis gave the same netlist, the flow redid only the GDS merge, routed DEF equal to event-07061c4's
     - +8.6 (sign-off)
     - 0
     - +3.7 (FF, sign-off)
     - 4 tracks on 4 edges, none short
     - 0
     - 16,940
     - event-path.rst
