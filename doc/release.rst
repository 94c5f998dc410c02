Odemira-SDP release 1.0
=======================

Release 1.0 is the commit that carries this note. Its RTL and flow are
those of commit 8354237, whose layout went through the whole sign-off from a
clean checkout (run signoff-final). The later commits change the testbench,
the documents and the records only.

**The block is not signed off.** The sign-off command ended in SIGNOFF FAIL:
the mutation check failed, and power and static IR drop could not run. No
release run (``signoff run signoff/sdp.toml --release``) was made, because
it allows nothing open.

What passed
-----------

In run signoff-final, 24 checks of the command passed, among them setup
and hold in both modes at SS, TT and FF, port budgets and port register
skew, clocks, electrical rules, DRC, the router's check, LVS as far as the
kit allows, crossings, equivalence with the synthesized netlist and with
the RTL, netlist simulation, coverage and the goals (throughput and
outline). The project's own checks passed too: scan shift through all eight
chains, the four-state check, the SLVT share and the bank latency bench.

================================  ================  =================
figure                            signoff-final     limit
================================  ================  =================
setup slack, SS, func             +6.0 ps           0 or more
hold slack, FF, both modes        +6.7 ps           0 or more
port register skew                25.6 ps           30 ps
frame_cycles, ingress stalls      262, 0            262, 0
die                               53,792 um2        53,600 to 53,800
SLVT share                        2.3%              25%
worst bank read hop at SS         +180 ps           0 or more
================================  ================  =================

Open items
----------

- Mutants: 23 of 30 caught in the whole run against 85%. Checks added to
  the testbench since then catch more; the README gives the figure of the
  run that measured them.
- Power and IR drop: the locked macro power gives two macros 0.0 mW, and
  the sign-off command refuses a macro power that is not above zero. The
  same check with those two entries left out, which adds the same power,
  read 0.80% on VDD and 0.84% on VSS on this layout (run ir-final).

Known limits
------------

- The SRAM timing views are typical only, so every path through a macro is
  an estimate, derated by 10% at each corner.
- The kit has no LVS deck; LVS traces the pins only.
- The setup margin at SS is 6 ps, on the paths from ``laneN_tready`` to the
  enables of the builder's output registers.
- The design has 89,449 cells after synthesis against a plan of about
  50,000, because the lane queues and per-tag tables are larger than
  planned (runs, Cells and flops by unit).
- Three registers of the scheduler carry a flag that only an assertion
  reads.

Hand-off
--------

``make handoff`` builds the GDS, the abstract, the timing models at SS, TT
and FF, the netlist, the SPEF and the SDCs of both modes from the routed
layout. The integration notes say how to use them, with the pin orders
and the per-bank read path report.
