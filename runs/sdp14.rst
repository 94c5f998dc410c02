Odemira-SDP-14 layout
=====================

Odemira-SDP-14 is the fourteen-bank product, release 2.0. These notes cover
its outline, floorplan and closure, run by run. The plan section
Odemira-SDP-14 gives the design, and the bank seed is in bank-seed-14.rst.
Every run used the flow of its commit at the thread count named, and each
figure names its run. Commits marked "not kept" belong to an earlier history
of the branch that the repository did not keep; their content is in commits
9b36483 to c75b959 (runs/README.rst).

Outline
-------

Run synth-n14 is the first scan netlist of the fourteen-bank RTL (commit
1b78d82, not kept, ``make synth``): 79,460 cells, 26,200 of them registers, 12,922 um2
of cells with the plain flops, 15,175 um2 with every flop at its scan flop's
area. The 23 macros take 12,955 um2. The rule of Odemira-SDP gives

::

  side = sqrt((15,175 + 12,955) / 0.52) = 232.6 um -> 862 rows = 232.74 um
  die  = 232.74 + 2 x 1.08 = 234.90 um, 55,178 um2 (band 54,500 to 56,100 um2)

The core side is frozen at 232.74 um (``SDP_CORE_SIDE`` of the product in
the Makefile), and sign-off's goals hold the die and core widths to it.

Floorplan
---------

.. image:: ../doc/images/sdp14_placed.png

The placed design of run route14-e (``make placed-image``). Banks 0 to 3
form the west column and 7 to 10 the east column, the north row holds banks
4 to 6 and the south row 11 to 13, the frame buffers stand in pairs at the
east edge and the context macro in the middle. The ring is that of the plan
section. The order-driven seed keeps it, and single exchanges of two banks
changed the placed wirelength by -0.7% to +2.2% (bank-seed-14.rst).

Congestion
----------

Run route14-a (commit 1b78d82, not kept, 8 threads) placed with WNS -13.7 ps and 6.7%
SLVT, and global routing left 22 tracks of overflow (21 on M6, 1 on M4).
Every overflowed edge lay on a macro's pin edge: the context macro, two east
banks and a frame buffer. The gcells beside a pin edge lose tracks to the
macro's M4 pins, and the placer had packed cells up to the halo. The fix
puts a 3 um strip at half density beyond the halo of every pin edge during
placement (commit 6f73633, not kept).

==================  ==================  ===========================
run                 overflow at GRT     tightest gcell
==================  ==================  ===========================
route14-a           22 tracks           pin edges, M6
route14-d           2 tracks over the   (106.0, 78.7) um, 101%
                    adjusted capacity,
                    all with free
                    tracks
==================  ==================  ===========================

Detailed routing then ended with 0 violations in both runs.

Closure by class
----------------

Function. Run route14-a routed clean and met timing, but the sign-off's
equivalence check failed on two registers of the final netlist, and the
power and IR checks could not run, since the workload failed on that
netlist. The scan reorder after the tree had moved the chain's last net by
its entry pin, which was a repair buffer in front of ``scan_out`` that also
fed logic, so a crossbar input bit and a frame builder's close request went
with it. The reorder now moves the port (commit a259cb4, not kept). Run route14-d
passes the equivalence check. The same code laid out Odemira-SDP, whose
signed-off layouts passed the equivalence check.

Layout database. The first run with the strips (route14-b) could not be
signed off: the DEF carried blockages that were soft and partial at once,
which the DEF reader refuses. The strips are now removed once the cells are
legal (``flow/place_end.tcl``). Run route14-d gave the same clock tree and
the same ECO figures as route14-b.

Port registers. Release 1.4 left the port registers up to 30.7 ps from the
mean clock arrival after routing. The attempt at its cause moved the port
register step to the end of the clock tree stage, after the macro taps,
hold repair and legalization (runs route14-b and route14-d). On that tree
868 of 870 registers were in the window. On two other trees it stopped the
flow: run route14-c (the strips removed before legalization, 2,232 tree
buffers instead of 2,740) left five groups of ingress registers 50 to 55 ps
late, and the twelve-bank block left six groups up to 73 ps late. Run
route14-e keeps the first pass where it was and adds a second pass at the
end of the stage, which moves only the groups then outside the window
(first pass 867 of 870 in the window, second pass 868 of 870).

The sign-off's port register skew at SS:

==================  ===============================  ==================
run                 port register step               port register skew
==================  ===============================  ==================
release-1.4         after the tree                   30.7 ps
route14-d           at the end of the stage          22.3 ps
record-2.0b         both (route14-e's layout)        25.0 ps
==================  ===============================  ==================

The step at the end alone gave the least skew, but it can stop the flow, so
the two passes stay. The aim of 20 ps is missed. The step times the
registers on placement parasitics, and what routing adds after it is not
seen; that is the next cause to attack.

Timing. Run record-2.0b (the layout of route14-e) closes at SS with +8.2 ps
of setup and at FF with +4.5 ps of hold. Release 1.4 had +31.4 ps. The
worst setup path runs from the ``lane0_tready`` port, with its 578 ps input
delay, through two OR gates into the lane 0 skid register, and three hold
buffers of about 95 ps sit on it (run route14-d's report, same path). The
post-route ECO stage repairs setup only below its 5 ps margin, so it left
this path (6.6 ps at its own count) and repaired hold: 152 cells added, 296
nets rerouted, hold at FF from -1.2 to +6.1 ps at its count, 0 router
violations. The target of 0 or more is met with less margin than release
1.4 kept.

Per-bank report
---------------

``make bank-report`` on run route14-e's routed layout, SS, extracted (four
of the fourteen rows):

::

  bank   issue>in   in>SRAM  SRAM>out  out>xbar  xbar>sel    sel>fb  cycles     worst
  0         574.3     551.1     602.6     608.2     265.0     574.1       6     265.0
  3         643.1     561.5     627.5     663.8     271.6     574.1       6     271.6
  5         619.7     506.3     565.6     691.1     354.3     574.1       6     354.3
  10        610.8     596.6     624.1     680.3     192.3     574.1       6     192.3
  worst     574.3     506.3     565.6     599.3     192.3     574.1
  bank          0         5         5         1        10       all

  Worst stage of any bank: 192.3 ps, xbar>sel, set by bank 10

All fourteen banks read in 6 cycles. The crossbar's select stage has the
least slack of every bank's hops (192.3 to 361.7 ps), and bank 10 of the
east column sets the worst. Every other hop of every bank has 506 ps or
more. The report is the same in run record-2.0b (``make signoff``'s project
checks).

Verdict
-------

The first record and release runs (record-2.0 and release-2.0, 60.1 min)
passed at commits that were not kept. Run record-2.0b repeats the record
run: ``make signoff SIGNOFF_RECORD=1`` at commit c75b959, which holds the
same RTL, bench and flow, with ``build/`` linked to an empty folder, six
threads, 28.3 min from synthesis. Every recorded figure equals
record-2.0's. Its routed DEF has SHA-256 c5538aab...c975.

Run release-2.0b is ``make signoff SIGNOFF_RELEASE=1`` at commit a945c7d,
in the project's checkout with ``build/`` linked to an empty folder, alone
on the machine at six threads (24.0 min). It rebuilt the layout from
synthesis, and its routed DEF equals run record-2.0b's byte for byte.

::

  PASS  slack        36 of 36 items passed
  PASS  power        3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
  PASS  clocks       10 of 10 items passed
  PASS  goals        18 of 18 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS sdp14: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The excerpt is run release-2.0b's; run record-2.0b showed the same lines
but for ``record``, which it wrote instead of comparing (28 passed).

The project's checks of run release-2.0b (the same in record-2.0b)::

  scan flops 26437, chains 26437 flops, lengths 3304 to 3305
  SCAN PASS
  SLVT 3552 of 93641 cells: 3.8% (limit 25%)
  farthest standard cell from a cluster: 26.5 um (output307), 0 beyond 30 um
  NUM_BANKS 14: all 14 banks return in 6 cycles
  Worst stage of any bank: 192.3 ps, xbar>sel, set by bank 10
  floorplan/sdp14/pin_order_east.csv: matches the layout (185 pins)
  model check SS: 72 arcs, worst +0.98 ps (scan_out[7] late fall), tolerance 5.0 ps, 0 beyond: PASS

Not checked: the SRAMs beyond their typical view, a transistor-level LVS
and antennas, which the kit does not provide, and the twelve-bank
configuration beyond placement.
