Odemira-SDP release 1.0
=======================

Release 1.0 is commit 46e8ea9 (tag ``v1.0``). Its whole sign-off, run
release-1, ended in **SIGNOFF PASS** under the release bars, with nothing
open. The run was ``make signoff SIGNOFF_RELEASE=1`` in the project's
checkout, from an empty build folder, at six threads. It built the layout
from synthesis onwards, ran every check of the sign-off command, and then
the project's own checks, which all passed. Later commits change only the
documents and the run records.

The RTL, constraints and layout scripts are those of run signoff-final
(commit 8354237), apart from a corrected comment in the shift constraints,
and the routed DEF of release-1 is identical to that
run's. Since then, the specification's macro power was corrected, and the
testbench carries every case in the twelve runs that the sign-off counts at
a release.

Results
-------

================================  ==================  ============================
figure                            release-1           limit or target
================================  ==================  ============================
setup slack, SS, func             +6.0 ps             0 or more (27 ps, 5% OCV)
setup slack, SS, shift            +556 ps             0 or more
hold slack, FF, both modes        +6.7 ps             0 or more (8 ps)
port register skew, SS            25.6 ps             44.5 ps (plan: 30 ps)
die                               53,792 um2          53,600 to 53,800 um2
synthesized cells                 89,449              100,000 at most
power, TT, workload               103.0 mW
static IR drop, VDD and VSS       0.80%, 0.84%        3%
frame_cycles, ingress stalls      262, 0              262, 0
lines and branches covered        99.6%, 98.7%        90%
mutants, all and control          28 of 30, 17 of 20  85%, 70%
SLVT share                        2.3%                25%
worst bank read hop at SS         +180 ps             0 or more
================================  ==================  ============================

Every macro carries at least its specified power: the banks 4.00 to
4.06 mW, the frame buffers 3.17 to 3.20 mW and the context macro 6.19 mW.
DRC shows nothing beyond the kit's stock markers, and the router's check
shows no violation.

The project's own checks of release-1:

- Scan shift through all eight chains of the final netlist.
- The four-state reset check.
- The SLVT share, 2.3% of the routed cells.
- The bank latency bench at 10, 12 and 14 banks, six cycles for every bank.
- The east and west pin orders against the routed layout.
- The model check of the hand-off views, every arc of the SS, TT and FF
  models within 0.43 ps of full timing.

Hand-off
--------

``make handoff`` built these from the layout of release-1:

- the GDS and the abstract LEF;
- Liberty timing models at SS, TT and FF, each written in a session of its
  own;
- the netlist, the SPEF and the SDCs of both modes.

The integration notes say how to use them, with the pin orders and the
per-bank read path report.

Known limits
------------

- The SRAM timing views are typical only, so every path through a macro is
  an estimate, derated by 10% at each corner.
- The setup margin at SS is about 6 ps, on the paths from ``laneN_tready``
  to the enables of about 70 registers of the frame builder's output
  stage.
- The block has about 89,000 cells after synthesis, against a first
  estimate of 50,000. The lane queues hold 8,488 of the 27,346 flops, and
  each of their bits carries the shift, append and import select. The
  per-tag tables of the scheduler and the ingress are also larger than
  estimated (runs, Cells and flops by unit).
- The dispatch caps let a lane pair hold 12 frames, so entries 12 to 15 of
  each 16-entry lane queue are never loaded. A mutant on one of them
  survives for that reason.
- Three registers of the scheduler hold a flag that only an assertion
  reads. Synthesis keeps them, since registers are kept.
- The kit has no LVS deck, so LVS traces the pins only.
- The twelve bench runs take 41.7 s together on an idle machine, over the
  40 s that the sign-off aims at. It notes this and passes.
- Two mutants of the sign-off's draw cannot show at any output, and three
  control mutants survive (run records, One testbench for every case).
