Power grid and static IR drop
=============================

The first whole sign-off (route-e) read 7.2% on VDD and 7.1% on VSS against
the 3% limit, worst at the context macro. The locked limits have since cut
the macro power from 144 to 80 mW, but the same grid on the current netlist
(run grid-0) still reads 5.6% and 5.5%. Run grid-2 reads 0.75% and 0.88%.

Runs grid-0, grid-1 and grid-2 share one netlist, synthesized from commit
26071f3 with the RTL edits then in the working tree. Grid-0 and grid-2 ran
the same flow scripts apart from the grid.

Cause
-----

We traced the drop of trial t0 (the old grid, on the route-e layout with
the locked macro power) from the M9 pins to its worst points, layer by
layer, with the currents of the analysis and the sign-off's resistances.

- Of the 38 mV at the context macro, about 45% lay on M6, 17% on V5, 16%
  on M5, 9% on M8 and 7% on M7. The macro draws 8.8 mA on 234 um2. Its M5
  straps met the core's M6 only every 10.8 um, each time through two cuts,
  and the M6 straps ran up to 10 um to the nearest M7 strap (21.6 um
  pitch).
- The frame buffers (21 mV) sat behind the same M5 to M6 path.
- The worst standard cell (18 mV) was a clock leaf buffer at the end of a
  row beside the east bank column. 8.4 mV lay on its rails, since the
  nearest core M5 strap fell in the macro halo and the next one was 10 um
  away. M7 and M6 took 6.4 mV more.

Fix
---

- The mesh is denser. M8 straps now stand 5.4 um apart and M9 straps
  10.8 um apart, and every M9 strap is a block pin (21 VDD, 22 VSS, where
  there were 7 of each).
- Every macro has its own M5, M6 and M7 straps, and the core straps stop at
  its edge. The context macro has M5 at 1.35 um, M6 at 2.7 um and M7 at
  5.4 um. The banks and frame buffers have M5 at 2.7 um, M7 at 5.4 um, and
  M6 at the core's 10.8 um.
- The core M5 straps stand 5.4 um apart, so no row end is fed over more
  than about 5 um of rail.

Each trial rebuilt the grid on the route-e layout, with its signal wires
removed, and ran the same static analysis as the sign-off: its resistances,
the M9 pins as sources, and the power of route-e with the locked macro
figures. VDD only:

=====  ============================================  =====  ============  ==========  ==========
trial  grid                                          worst  context (mV)  SRAMs (mV)  cells (mV)
=====  ============================================  =====  ============  ==========  ==========
t0     old grid                                      5.49%  38.5          21.4        17.9
t1     new mesh, every macro dense                   0.95%  3.1           1.3         6.7
t2     t1 with core M5 at 10.8 um                    1.82%  3.1           1.3         12.7
t3     t1 with macro M5 at 2.7 um and M6 at 5.4 um   0.95%  5.9           2.5         6.7
t4     t1 with macro M6 at 5.4 um and M7 at 10.8 um  0.95%  5.6           3.1         6.7
t5     grid-2                                        0.95%  3.0           4.7         6.7
=====  ============================================  =====  ============  ==========  ==========

Routing
-------

Run grid-1 carried the dense macro grid of t1 over every macro. Global
routing ended with 59 overflowing gcell edges, 42 of them on M6, most along
the pin edge of the east bank column. Over a macro M6 is the only
horizontal layer left to signals, and the crossbar buses cross the east bank
column on it. Run grid-2 keeps M6 at 10.8 um over the banks and buffers and
ends with 9 edges, 8 of them on M6 at the east edge of the bank column and
the west edge of the frame buffers. The old grid on the same netlist
(grid-0) ends with 24, so the remaining overflow comes with the current
netlist and placement, not with the grid. Detailed routing
ended with no violation in all three runs.

Result
------

::

  ir           2 of 4 items passed, 1765 s
    pass drop/VDD 0.75314 % (at most 3), 5.27 mV at sdp_tap_2010297 (75.141, 127.71)
    pass drop/VSS 0.87857 % (at most 3), 6.15 mV at sdp_tap_2010297 (75.141, 127.98)
    note: static, with ideal supplies: VDD over its 21 pin shapes on M9; VSS over its 22 pin shapes on M9

=============  ===============  ===============  =====================================
run            VDD              VSS              worst points
=============  ===============  ===============  =====================================
route-e        7.2%, 50.4 mV    7.1%, 49.8 mV    context macro (144 mW of macros)
grid-0         5.64%, 39.5 mV   5.53%, 38.7 mV   context macro; frame buffers 21 mV,
                                                 cells 18 to 19 mV
grid-2         0.75%, 5.27 mV   0.88%, 6.15 mV   row end beside the context macro's
                                                 halo; frame buffers 4.7 mV, context
                                                 macro 3.0 mV, banks 2.7 mV
=============  ===============  ===============  =====================================

The grid-2 worst point is the east end of a row that stops at the context
macro's halo. Its rails run 3.6 um to the nearest core M5 strap and take
about 3 mV of the 6 mV. Half of all cell pins lie within 0.9 mV of the
supply. The sign-off outputs are ``so_ir_0`` (grid-0) and ``so_ir_2``
(grid-2).

The power of grid-2 is 103.3 mW at TT, 23.2 mW of it in standard cells.
Every bank counts 4.01 to 4.08 mW with the locked 0.84 mW, every frame
buffer 3.17 to 3.20 mW and the context macro 6.18 mW, at or above the
specification's 4, 3 and 2 mW.

Notes
-----

- The locked limits give fakeram7_128x64 and fakeregfile_64x64 a macro
  power of 0.0 mW. The sign-off refuses that ("power.macro_mw:
  fakeram7_128x64 must be a macro of the layout, with a power above zero"),
  so power and ir cannot run on the locked limits. These runs used a copy
  of the limits without the two zero entries, which adds the same nothing.
  The locked file needs that change.
- The pending rows for ir drop/VDD and drop/VSS now fail as "nothing fails
  under the pending row".
- The IR check took 28 to 30 minutes a run: 11 for the workload simulation
  on the final netlist, 9 for power, and 5 for the two nets' analyses.
  Its largest process peaked at 2.8 GB.
- pdngen reports 772 M4 to M5 crossings without a via (PDN-0110). Each
  macro has one M5 strap that overhangs its edge, and those crossings are
  too narrow for a cut. The straps beside them carry the current.
- On grid-2 the sign-off's grid check passed 7 of 7 items and its macros
  check 15 of 15, every supply pin of every macro reaching the grid. Not
  run: drc (64 minutes on route-e), routing and lvs. The M8 to M9 and M6 to
  M7 arrays keep the cut pitches that passed drc on route-e. The partial
  M7 to M8 arrays at the macro edges are new and unchecked.
- grid-2's final hold slack at the flow's own report is -0.4 ps.
