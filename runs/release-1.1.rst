Release 1.1 run
===============

Run release-1.1 is ``make signoff SIGNOFF_RELEASE=1`` at commit 545a113, in
the project's checkout with ``build/`` linked to a new empty folder, alone
on the machine at six threads. It synthesized the RTL, ran the flow to GDS
with the ECO stage, ran the sign-off command under the release bars and
then the project's own checks. The whole make took 63 minutes and
ended with status 0.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        15 of 15 items passed, 278 s
    PASS  rtl          7 of 7 items passed, 2076 s
    PASS  gatesim      24 of 24 items passed, 2121 s
    PASS  power        3 of 3 items passed, 2147 s
    PASS  mutants      2 of 2 items passed, 2451 s
    PASS  ir           2 of 2 items passed, 2602 s
    PASS  clocks       10 of 10 items passed, 3148 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        17 of 17 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sdp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run with ``runs/signoff.csv``, the figures of
run record-ring (``make signoff SIGNOFF_RECORD=1`` at cd49e0c, the same RTL
and flow). It held 17 figures within 2%, and the routed
DEF is byte for byte that of run record-ring, whose layout is the picture in
the README. The ECO stage found setup +29.33 ps and hold +9.71 ps by its own
extraction and left the routed database unchanged.

Figures
-------

================================  ==================  ==================  ==================
figure                            release-1 (1.0)     release-1.1         1.1 target
================================  ==================  ==================  ==================
verdict                           PASS (release)      PASS (release)
synthesized cells                 89,449              76,983              80,000 at most
flops after synthesis             27,346              25,487              25,500 at most
placed cells, utilization         104,020, 56.2%      88,990, 53.1%
routed standard-cell area         17,899 um2          16,271 um2          16,500 um2 at most
power, TT, workload               103.0 mW            102.44 mW           103.0 mW at most
standard-cell part of the power   23.0 mW             22.5 mW
setup slack, SS, func             +6.0 ps             +30.8 ps            +6.0 ps or more
setup slack, SS, shift            +556 ps             +554.6 ps
hold slack, FF, both modes        +6.7 ps             +7.3 ps             0 or more
port register skew, SS            25.6 ps             17.0 ps             44.5 ps
static IR drop, worst rail        0.84%               0.97%               3%
die                               53,792 um2          53,792 um2          unchanged
router violations, DRC            0, 0                0, 0                0, 0
frame_cycles, ingress stalls      262, 0              262, 0              unchanged
lines and branches covered        99.6%, 98.7%        99.6%, 98.7%        90%
mutants, all and control          28 of 30, 17 of 20  28 of 30, 16 of 20  85%, 70%
compare points on random cycles   34                  52                  none (aim)
================================  ==================  ==================  ==================

Project checks
--------------

::

    SCAN PASS        (scan shift through the 8 chains of the final netlist)
    955 cycles checked, 0 with an unknown control output (four-state check)
    SLVT 4763 of 88990 cells: 5.4% (limit 25%)
    NUM_BANKS 12: 3600 reads, 0 errors        (also 10 and 14 banks)
    Worst stage of any bank: 188.6 ps
    pin_order_east.csv: matches the layout (185 pins)
    pin_order_west.csv: matches the layout (175 pins)
    model check SS: 72 arcs, worst -0.51 ps (s_axis_tready early rise), tolerance 5.0 ps, 0 beyond: PASS
    model check TT: 72 arcs, worst -0.38 ps (lane1_tdata[31] early fall), tolerance 5.0 ps, 0 beyond: PASS
    model check FF: 72 arcs, worst -0.27 ps (crd_tag[5] early rise), tolerance 5.0 ps, 0 beyond: PASS

The hand-off LEF and the SDCs of both modes are equal byte for byte to
release-1's, and the pin tables match the layout unchanged. The netlist,
SPEF, GDS and timing models are new.
