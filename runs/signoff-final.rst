Whole sign-off from a clean checkout
====================================

Run signoff-final is ``make signoff SIGNOFF_RECORD=1`` in a fresh clone of
commit 8354237 with an empty build folder, alone on the machine at six
threads. It synthesized the RTL, ran the flow to GDS (5 minutes), ran the
sign-off command (67 minutes) and then the project's own checks. The layout
equals that of run integ3 (same flow, RTL and thread count).

The command ended in SIGNOFF FAIL on one check, with two more open::

  SIGNOFF FAIL sdp (not signed off): 24 passed; failed: mutants; open: power, ir;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  FAIL  mutants      1 of 2 items passed
        fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
  OPEN  power        0 of 1 items passed
        error run: power.macro_mw: fakeram7_128x64 must be a macro of the layout,
        with a power above zero
  OPEN  ir           0 of 1 items passed

Every other check passed: placement, size, structure, design, grid, bench
(15 items), crossings, macros, coverage, equiv, electrical, parasitics,
corners, slack (36 items), lvs, gatesim, rtl, routing, drc, exceptions,
clocks, constrained, sdc and goals. The lock check had nothing to compare
in a clone outside the project's folder, and the record check wrote
``runs/signoff.csv`` instead of comparing.

================================  ==================  ============================
figure                            value               limit or target
================================  ==================  ============================
setup slack, SS, func             +6.0 ps             0 or more (27 ps, 5% OCV)
setup slack, SS, shift            +556 ps             0 or more
hold slack, FF, both modes        +6.7 ps             0 or more (8 ps)
port register skew                25.6 ps             30 ps
clock insertion, SS mean          333 ps
die                               53,792 um2          53,600 to 53,800 um2
placed cells                      104,020
synthesized cells                 89,449              100,000 at most
registers                         27,346
utilization, routed               56.2%
wire length                       1.104 m
router violations, DRC            0, 0                0, 0
frame_cycles, ingress stalls      262, 0              262, 0
lines and branches covered        99.3%, 98.0%        90%
mutants caught, all and control   76.7%, 80.0%        85%, 70%
================================  ==================  ============================

The die is 231.93 um square. DRC leaves only the kit's 94,554 stock
markers.

The project's checks after the command all passed: scan shift through the
eight chains of the routed netlist (3,409 or 3,410 flops each, 27,275 in
all), the four-state check (955 cycles, no unknown control output), the
SLVT share (2,438 of 104,020 cells, 2.3%) and the bank latency bench (six
cycles for every bank at 10, 12 and 14 banks). The per-bank report is in
bank-report.rst. The make target still returned an error, since the
command's verdict was FAIL.

Open after this run
-------------------

- Mutants. Seven mutants of the ``all`` draw survived: the connection close
  of lane 1, the append-and-pop race on tags with bit 2 set, the rotating
  pick among a lane's tags, the move of tag 43's binding, two bits of the
  dispatch lead count, a skid register's reset value and the clock gate of
  one lane queue entry. Better tests followed; see the README for the
  figure they reach.
- Power and IR could not run, because the locked macro power gives two
  macros 0.0 mW, which the command refuses. The same run with those two
  entries left out of a scratch copy of the limits stands in for them.
- The setup margin is thin (+6.0 ps). The worst path runs from
  ``lane2_tready`` (578 ps of the period outside the block) to the
  enables of the output skid registers of builder 2.

IR drop in place of the whole run's
-----------------------------------

Run ir-final is ``signoff run --only ir`` on the layout of signoff-final,
with a scratch copy of the limits that leaves out the two macro powers of
0.0 mW, which adds the same power. It took 28 minutes, mostly the workload
on the final netlist::

  drop/VDD: 0.79986 % (at most 3), 5.6 mV at clkbuf_6_3__f_clk (164.97, 130.95)
  drop/VSS: 0.84243 % (at most 3), 5.9 mV at sdp_tap_2011126 (75.141, 127.98)
  static, with ideal supplies: VDD over its 21 pin shapes on M9; VSS over its 22 pin shapes on M9

The run also reported that nothing failed under the open item for ir, as
expected with the scratch limits.

Setup by path group
-------------------

``make group-report`` times the routed layout of signoff-final at SS with
its own extraction and prints the worst setup path of each group. Its
figures lie within 0.5 ps of the sign-off's on the worst path::

  west ports, in         76.7  s_axis_tvalid -> u_ingress.u_cg_skid.u_icg/ENA
  west ports, out       178.7  u_linemgr.crd_lines[1]$_DFF_P_/QN -> crd_lines[1]
  east ports, in          5.5  lane2_tready -> g_fb[2].u_fb.u_tx.skid_data[1]$_DFFE_PP_/D
  east ports, out        62.5  g_fb[2].u_fb.u_tx.lane_tdata[14]$_DFFE_PP_/QN -> lane2_tdata[14]
  bank registers        561.2  g_bank[5].u_bank.u_sram.g_256x64.u_macro/rd_out[49] -> g_bank[5].u_bank.rdata[49]$_DFF_P_/D
  scheduler              33.1  u_sched.commit_fwd$_DFF_P_/QN -> u_sched.wr_data[50]$_DFF_P_/D

The bank read hops, stage by stage, are in bank-report.rst (worst +180 ps,
the crossbar select). The east inputs bind: ``laneN_tready`` has 311 ps
inside the block and loads the enables of about 70 output and skid
registers of its builder.
