Release run
===========

Run release-1 is ``make signoff SIGNOFF_RELEASE=1`` at commit 46e8ea9, in
the project's checkout with ``build/`` linked to a new empty folder, alone
on the machine at six threads. It synthesized the RTL, ran the flow to GDS
(6 minutes), ran the sign-off command under the release bars (about 72
minutes) and then the project's own checks. The whole make took 82 minutes
and ended with status 0.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        15 of 15 items passed, 273 s
            note: the runs took 67 s in all; over 40 s makes gatesim and mutants slow
    PASS  gatesim      24 of 24 items passed, 1867 s
    PASS  power        3 of 3 items passed, 1980 s
    PASS  ir           2 of 2 items passed, 2360 s
    PASS  mutants      2 of 2 items passed, 2365 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sdp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 29 checks that passed are lock, placement, size, structure, design,
grid, bench, macros, crossings, coverage, equiv, electrical, parasitics,
corners, slack, lvs, gatesim, power, routing, drc, ir, mutants, rtl,
exceptions, constrained, clocks, sdc, goals and record. The lock check
found the project's copy of the limits equal to the locked file. The record
check held 17 figures within 2% of ``runs/signoff.csv``, the figures of
signoff-final with ``power_mw`` added by run power-record.

The routed DEF is byte for byte that of signoff-final, so the layout
picture is unchanged. The GDS differs only in its header.

Figures
-------

================================  ==================  ==================  ============================
figure                            signoff-final       release-1           limit or target
================================  ==================  ==================  ============================
verdict                           FAIL                PASS (release)
setup slack, SS, func             +6.0 ps             +6.0 ps             0 or more (27 ps, 5% OCV)
setup slack, SS, shift            +556 ps             +556 ps             0 or more
hold slack, FF, both modes        +6.7 ps             +6.7 ps             0 or more (8 ps)
port register skew, SS            25.6 ps             25.6 ps             44.5 ps (plan: 30 ps)
clock slew, worst                 23.8 ps             23.8 ps             60 ps
die                               53,792 um2          53,792 um2          53,600 to 53,800 um2
synthesized cells                 89,449              89,449              100,000 at most
placed cells, utilization         104,020, 56.2%      104,020, 56.2%
router violations, DRC            0, 0                0, 0                0, 0
power, TT, workload               not run             103.0 mW
static IR drop, worst rail        not run             0.84% (VSS)         3%
frame_cycles, ingress stalls      262, 0              262, 0              262, 0
lines and branches covered        99.3%, 98.0%        99.6%, 98.7%        90%
mutants, all                      23 of 30            28 of 30            85% (26 of 30)
mutants, control                  16 of 20            17 of 20            70% (14 of 20)
bench runs, sign-off's time       12 + 10, 18.7 s     12, 66.7 s          40 s (aim)
================================  ==================  ==================  ============================

In signoff-final the mutants counted two benches. Under the release bars
only the design's bench counts, which now carries every case; the two
survivors in ``all`` and three in ``control`` are those of run prerel
(``bench-fold.rst``).

Project checks
--------------

::

    SCAN PASS        scan flops 27275, chains 27275 flops, lengths 3409 to 3410
    BENCH PASS       955 cycles checked, 0 with an unknown control output (four-state check)
    SLVT 2438 of 104020 cells: 2.3% (limit 25%)
    NUM_BANKS 12: 3600 reads, 0 errors        (also 10 and 14 banks, 6 cycles for every bank)
    Worst stage of any bank: 180.0 ps
    pin_order_east.csv: matches the layout (185 pins)
    pin_order_west.csv: matches the layout (175 pins)
    model check SS: 72 arcs, worst -0.33 ps (crd_tag[5] early rise), tolerance 5.0 ps, 0 beyond: PASS
    model check TT: 72 arcs, worst +0.43 ps (scan_out[0] late rise), tolerance 5.0 ps, 0 beyond: PASS
    model check FF: 72 arcs, worst +0.36 ps (scan_out[0] late rise), tolerance 5.0 ps, 0 beyond: PASS

``make handoff`` ran last and wrote the GDS, the abstract, the SS, TT and
FF models, the netlist, the SPEF and both SDCs. The clock insertion at SS
is 305.5 ps on average over 27,275 registers (281.8 to 333.1 ps).

Notes and what was left out
---------------------------

- The bench time is over the 40 s that the sign-off aims at. The sign-off
  adds the runs' times while they share the machine with other checks; the
  same twelve runs take 41.7 s one after another on an idle machine.
- DRC ran the deck on 116 of the die's 576 windows, the sign-off's own
  sample, and leaves the kit's 94,554 stock markers in 14 rules unjudged.
- LVS traces the GDS's metal to the cells' pins, since the kit has no LVS
  deck, and takes the SRAMs as their LEF pins.
- Both equivalence checks compared with ``scan_en`` at 0. The comparison
  of the netlist with the RTL (check rtl) settled 34 of its 83,639 compare
  points by 64 random runs of 20,000 cycles rather than by a proof. All 34
  are bits of the lane queues' ``waiting`` counts.
- Paths through the SRAMs rest on typical-only timing views.
