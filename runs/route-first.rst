First routed layout and whole sign-off
======================================

The placed design (place-3) was taken through the clock tree, routing and
the GDS in five runs, A to E, on the flow of commit 4e272b6. Runs D and E
used the RTL of commit 99360aa; the later builder change (a failover move
runs to its end) is not yet in a layout.

Clock tree and hold
-------------------

The SRAM clock pins are taken off the clock before the tree and hung back on
it afterwards. Where they are hung decided hold:

======  ==========================================  =================  =============  ===============
run     macro clock pins                            hold ends failing  hold buffers   result
======  ==========================================  =================  =============  ===============
A       on a leaf net                               18,257             21,146 (cap)   hold -70 ps
B       wired straight to upper tree nets           12,312             21,208 (cap)   hold -200 ps
C       tap buffer 40 ps ahead                      10,440             21,197 (cap)   stopped
D       tap climbs until hold met, scan reordered   1,967              5,251          GDS, hold +5.4
E       D and a buffer on every scan_out            1,963              5,255 + 2,203  GDS, hold +5.5
======  ==========================================  =================  =============  ===============

In A the walk up the tree stopped below a clock gate, so the SRAMs sat on
gated, late nets. In B the pin loads slowed whole subtrees. From C on, a
BUFx4 at each macro clock pin takes its tap from a register-tree net above
the leaf that clocks the macro's nearest input register, and the tap climbs
one net at a time until every input of the macro meets hold at FF with 10 ps
to spare, before any hold repair. Most of the remaining misses in C were
scan shift links between leaves of the tree; D reorders each chain so that
the flops of one leaf follow each other, which cut the failing ends from
10,440 to 1,967. E adds a buffer on each scan_out port, which the
electrical check asked for.

Run E: global route overflow 0, router DRC 0, 56.3% utilization, 105,876
placed cells. Clock latency 342 to 369 ps, skew 26.8 ps, worst register
clock slew 33.8 ps at SS. Global routing added 2,203 hold buffers for 19
ends short of the 5 ps margin, which is worth a smaller margin there.

Whole sign-off on run E
-----------------------

The run took 76 minutes (``build/signoff/sdp_full1``) and ended SIGNOFF
FAIL: 23 checks passed, and mutants, crossings, routing, ir, goals and
record failed.

============================  ==========================  ==============
figure                        value                       limit
============================  ==========================  ==============
setup slack, func SS          +42.6 ps                    0
hold slack, FF (both modes)   +1.6 ps                     0
clock skew, port skew         50 ps, 27 ps                30 ps at ports
clock slew (TT)               22.9 ps                     60 ps
lines, branches covered       99.4%, 98.3%                90%
mutants, all and control      23 of 30, 80%               85%, 70%
power                         167 mW (144 mW macros)
static IR drop                7.2% VDD, 7.1% VSS          3%
DRC                           0 beyond the kit's stock    0
============================  ==========================  ==============

- ir: the worst point is the context macro (50 mV); the frame buffers reach
  37 to 41 mV and the standard cells 23.5 mV. The supply enters on seven
  M9 pins 36 um apart, and the macro current runs through the M5 and M6
  macro straps. The grid needs a denser M8/M9 mesh, more pins and more vias
  over the macros. Note that the macro power of the specification (74 mW)
  is added by the sign-off to each macro's own Liberty power, so the run
  counts 144 mW of macro power.
- routing: the checker's second pass was killed for lack of memory while
  other sign-off runs shared the machine. Its first pass logged 58 markers,
  some on clock leaves in M1; it must be rerun alone.
- crossings: rst_n is traced through the test_mode bypass of the reset
  synchroniser into the 22 reset-tree registers in func mode.
- mutants: 23 of 30; the bench has since gained runs that catch 27 of 30.
- goals: frame_cycles 320 against 262 (see doc/plan.rst, Throughput).
- record: no figures recorded yet.

Scan shift on the routed netlist
--------------------------------

``make scan-shift`` on the routed netlist (``6_final.v``) first found chains
1 to 3 differing from their input pattern in the first shifted bit, and a
fresh placement of the current RTL showed in addition the reset
synchroniser's first stage followed in its chain by a queue flop. After the
stitch was made to keep the two synchroniser stages together and the check's
bench to hold scan enable for four clocks before the pattern (commit
ca5d242), the check passes on the routed netlist of this run and on a fresh
placement: eight chains of 3,381 and 3,380 flops, chain 0 inverting.

Per-bank read path
------------------

``make bank-report`` on the routed, extracted layout at SS: every bank takes
six cycles from the issue register to the builder input register, and every
stage has positive slack. The worst stage is the crossbar select (217 ps of
slack, bank 7); the SRAM stages, which rest on typical-only macro models,
are estimates. The report is ``build/flow/reports/bank_latency_routed.txt``,
and an excerpt is in the README.
