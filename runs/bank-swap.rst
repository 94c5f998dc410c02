One bank swap at global placement
=================================

Run bank-swap places the same netlist twice, once on the ring of the
floorplan and once with banks 3 and 7 exchanged, and compares them at global
placement. Both used the flat netlist of commit 654ef88 (87,831 cells, 27,041
flops), the flow's settings and 4 threads. They differ only in the places and
orientations of the two banks.

In the ring, bank 3 ends the west column at the south and bank 7 is the
second bank of the east column. Their pins are 139 and 80 um from the mean
position of the crossbar's cells, the largest and the smallest distance of the
twelve banks. The swapped floorplan is a copy of ``flow/floorplan.tcl`` in
the build folder that exchanges the two entries of its bank table once the
macros are found. It was given to the flow as ``FOOTPRINT_TCL`` on make's
command line and is not in the repository.

::

  make place FLOW_WORK=build/swap/ring THREADS=4
  make place FLOW_WORK=build/swap/swapped THREADS=4 FOOTPRINT_TCL=build/swap/floorplan_swap.tcl
  make placed FLOW_WORK=build/swap/ring THREADS=4
  make placed FLOW_WORK=build/swap/swapped THREADS=4

``flow/bank_wirelength.tcl`` then read each ``3_3_place_gp.odb`` (variables
``PLACE_ODB``, ``PLACE_SDC``, ``PLATFORM_DIR``, ``SLOW_LIBS`` and ``REPORT``).
It sums the half-perimeter length of the nets from pin positions, leaves the
scan inputs out because the chains are stitched by position after global
placement, and times the design at SS on wires estimated from the placement.
A bank's read hop is the nets from its output registers through at most one
logic cell to the crossbar input registers.

Results
-------

============================================= ============ ============
figure                                        ring         swapped
============================================= ============ ============
placer HPWL at global placement (um)          798,534      792,204
placement overflow                            0.0986       0.0996
signal nets, scan inputs left out (um)        733,773      727,608
nets with a pin in the read issue unit (um)   19,512       19,630
nets with a pin in the crossbar (um)          25,927       28,801
bank read hops, 12 banks (um)                 7,581        6,610
bank input hops, 12 banks (um)                11,294       10,600
scan chain links (um)                         106,120      101,937
setup WNS at global placement (ps)            -14.7        -13.0
setup TNS at global placement (ps)            -34.0        -36.4
HPWL after detailed placement (um)            885,183      874,974
setup WNS after repair (ps)                   +14.3        +6.4
setup TNS after repair (ps)                   0            0
hold WNS at SS, no repair (ps)                -10.4        -9.7
cell area (um2)                               16,677       16,666
============================================= ============ ============

The two exchanged banks, with their worst setup slack per stage after
placement (``reports/bank_read_path.txt``):

==== ============ ============= =========== ========= ======== ===========
bank run          distance (um) to input    into SRAM SRAM out to crossbar
==== ============ ============= =========== ========= ======== ===========
3    ring         139.4         314.0       642.3     579.6    730.9
3    swapped      79.1          287.1       615.1     589.2    732.3
7    ring         80.3          300.0       623.2     588.5    735.0
7    swapped      140.7         361.6       643.5     571.7    714.9
==== ============ ============= =========== ========= ======== ===========

The total moved by -0.8% and the crossbar's nets by +2.9 mm. The slacks of
the two banks moved by under 65 ps in either direction, and no stage of any
bank had less than 184 ps in either run. Every bank connects to the same kind
of issue and crossbar registers, so the placer moves those registers with the
bank and the exchange mostly relabels the ring.

Not checked
-----------

Each floorplan was placed once, so the placer's spread between runs is not
known and a 0.8% difference cannot be told from it. No clock tree, routing or
congestion map was made for either run. Only this one pair was exchanged.

Global placement took 95 s and 92 s of wall time (make place, 4 threads), the
placed reports and the wirelength script about 5 s each.
