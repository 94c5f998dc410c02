Cells and flops by unit
=======================

Run synth-units synthesizes the RTL of commit 654ef88 with every module
boundary kept, so that each unit's cells can be counted. It is the flow's
synthesis script with a single setting added, which keeps every module
before the design is linked. Logic is then not optimised across the
boundaries, and the netlist has 90,660 cells against 87,831 for the flow's
flat netlist of the same commit. Both have 27,041 flops, and the flop count
of every unit is the same in both. The shares below are therefore the
figures to compare, not the cell counts.

::

  make synth-units

The target synthesizes with the boundaries kept and then runs
``flow/unit_cells.py`` on that netlist and on the flow's flat netlist, whose
flop names keep the RTL hierarchy. Both were synthesized from the files of
the commit, not from a working tree with changes.

By unit
-------

============================== ====== ======= ====== ======= ======
unit                           plan   cells   share  flops   share
============================== ====== ======= ====== ======= ======
sdp_fb x 4                     20k    40,351  44.5%  10,900  40.3%
- lane queue                          31,790  35.1%  8,488   31.4%
- ring and prefetch                   4,566   5.0%   1,664   6.2%
- serializer and skid                 2,219   2.4%   680     2.5%
- rest, with frame buffers            1,776   2.0%   68      0.3%
sdp_sched                      17k    22,955  25.3%  6,499   24.0%
- per-tag tables, dispatch            18,111  20.0%  5,771   21.3%
- lane control x 4                    2,550   2.8%   392     1.4%
- pop                                 934     1.0%   291     1.1%
- initiator chooser                   816     0.9%   45      0.2%
- rotating picker                     544     0.6%   0       0.0%
sdp_ingress                    4k     8,140   9.0%   3,311   12.2%
sdp_linemgr                    3k     5,779   6.4%   1,844   6.8%
sdp_rdissue                    4k     4,858   5.4%   1,337   4.9%
sdp_bank x 12                  3k     3,588   4.0%   1,752   6.5%
sdp_xbar                       4k     3,004   3.3%   1,064   3.9%
sdp_cfg                        1k     994     1.1%   308     1.1%
sdp_reset                      0.1k   53      0.1%   26      0.1%
top level                             938     1.0%   0       0.0%
total                          56k    90,660         27,041
============================== ====== ======= ====== ======= ======

Cells include the 21 macros, with the banks, the rest of the builders (8
frame buffers) and the scheduler's per-tag tables (the context macro). The
top level holds the
failover select that hands each builder its partner's descriptors by
``LANE_MAP``, about 840 AND-OR cells.

Against the plan, the read path (issue, banks and crossbar, 11,450 cells) and
the configuration came out as estimated. The frame builders are twice their
estimate, and the lane queue alone is 35% of the block. Its 8,488 flops
carry about 2.7 logic cells each, for the shift, append and import select in
front of every entry bit. The scheduler is 6k over, the ingress 4k and the
line manager 3k.

Flop groups
-----------

Every flop becomes a scan flop, so these are also the 27,041 scan flops of
the eight chains (3,380 or 3,381 each). The table below gathers the register
names that the script lists into groups by function.

================================ ============================================= ================================== ======
group                            function                                      size                               flops
================================ ============================================= ================================== ======
lane queue entries               descriptors sent and unanswered, being sent   4 x 16 x (112 + CDP + drop)        7,296
                                 and waiting, per lane
read pipeline registers          issue, bank input, bank output, crossbar      12 x 76 + 12 x 76 + 12 x 70 +      3,984
                                 input and output, builder input               12 x 67 + 4 x 65 + 4 x 64
SSP TAG and transfer tag         header fields of each tag                     64 x 32                            2,048
other per-tag scheduler state    final frame dwords, staged and in-flight      64 x (8 + 5 + 4 + 3 + 2 + 4 flags  1,856
                                 frames, initiator, lane, flags, tag vectors   + 3 vectors)
bytes still to receive           transfer bytes left, per tag, in the ingress              64 x 24                            1,536
deficit counters                 deficit of each tag                           64 x 18                            1,152
line chains                      heads and tails, next pointers, free          64 x 2 x 7 + 96 x 7 + 96 + 64      1,728
                                 bitmap, chain busy
ring prefetch                    payload words ahead of the serializer         4 x 4 x 64                         1,024
retire queue, dispatch register  lines to free on ACK, descriptor taken from   4 x (4 x 37 + 113)                 1,044
                                 the scheduler
ingress event queue              events waiting for the scheduler              8 x 99                             792
beat registers                   pin, skid and decode beats, write data in     3 x 153 + 128 + 128                715
                                 the ingress and the read issue
serializer and lane skid         lane output, skid, header fields              4 x 170                            680
configuration                    CONFIG registers                              (sdp_cfg)                          308
scheduler event slots            events taken from the ingress                 2 x 108                            216
control, counters, pointers      everything else                                                                  2,662
total                                                                                                             27,041
================================ ============================================= ================================== ======

The plan's array table (plan, Units) counts 12,064 flops, and each of its
arrays came out at its estimate. The lane queues store the 113-bit
descriptor as 112 bits with the CDP bit in a flag of its own, plus a drop
flag, 7,296 in all. The SSP TAG table (2,048), the deficit counters (1,152),
the chain heads and tails (896) and the next pointers with the free bitmap
(768) match exactly. The other 14,881 flops are in groups the table does not
list, chiefly the read pipeline registers, the further per-tag state of the
scheduler and the ingress, the ring prefetch, the retire queue and the event
queues.

Not checked
-----------

The flat netlist was not compared with this one cell by cell, and the split
of the 2,829 extra cells among the units is not known. The hierarchical
netlist was not placed.

Synthesis took 21 s and the flat synthesis 22 s of wall time (4 threads).
