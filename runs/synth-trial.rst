Trial synthesis and the bank count
==================================

The first synthesis of the whole RTL (commit e10793b, slow corner, LVT and
SLVT, registers kept one for one) gave 87,812 cells, 27,040 of them
registers, and 13,581 um2 of standard cells beside 11,550 um2 of macros.
The plan had estimated about 56,000 cells and 7,900 um2.

Registers make most of the difference. The tables that the plan keeps in
flops are larger than its estimate:

=======================  =========  =============================================
unit                     registers  largest items
=======================  =========  =============================================
frame builders (4)       10,904     lane queue of 16 descriptors a lane, prefetch
scheduler                6,420      per-tag state, SSP TAG and transfer tag table
ingress                  3,284      bytes still to receive for each of 64 tags
line manager             1,803      head, tail and next pointers, free bitmap
bank wrappers (12)       1,752      input and output registers
read issue               1,337      fill engines and issue registers
crossbar                 1,064      input and output stages
configuration            308
=======================  =========  =============================================

The same RTL at ``NUM_BANKS`` = 10 gave 82,700 cells (13,237 um2). No bank
count from 10 to 14 comes near 50,000 cells, and 10 is the nearest. We keep
12: the requirements and the plan name twelve banks and 21 macros, the
per-bank report and the floorplan ring are built for twelve, and at 10 banks
the staging has only 12 spare lines, against 28 at 12 (plan, Throughput).
The count stays over the plan's estimate, and we neither pad nor cut the
function to move it. The locked ceiling of the specification (1.5 x 100,000
synthesized cells) holds.

Both runs estimated the clock as missed by 7 and 12 ps after layout; the
placement runs below are the figures that count.

The cells and flops of each unit and of each register group, on the RTL of
commit 654ef88, are in synth-units.rst.
