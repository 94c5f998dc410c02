Bank seed for fourteen banks
============================

Run bank-seed-14 seeds the fourteen banks of Odemira-SDP-14 over the slots
of the ring with an order-driven greedy placement, and measures single bank
exchanges at global placement. The ring is the one placed by
``flow/floorplan.tcl``. Every run used the flat netlist of the main flow's
synthesis, the flow's settings of commit 6f73633 (with the pin-edge strips)
and 4 threads. That commit belongs to an earlier history of the branch that
was not kept; its strips are in c75b959, which adds the later scan reorder
and port register changes (runs/README.rst).

Seed
----

``flow/bank_seed.py`` follows OrderPlace, the strongest of the published
methods in Chip Macro Placement (section The published methods). A
wire-mask greedy placer takes the macros in a chosen order and puts each
at the free place that adds the least wirelength. Swap hill climbing then
exchanges pairs of same-size macros while the total falls. For our block:

- The candidate places are the fourteen slots of the ring, each with its
  orientation (MY in the west column and for the first and third bank of
  each row, R0 elsewhere). Slot k is where the placed DEF has bank k.
- A bank's nets come from the netlist. Every wrapper register of the bank
  stands for one net from the macro pin that it serves to the registers
  outside the bank that it exchanges data with, found through at most two
  logic cells: read issue registers on the way in, crossbar input
  registers on the way out. That gives 144 nets a bank (77 in, 67 out) and
  2,016 in all.
- The outside registers are taken where the DEF has them. The banks share
  no net, so a bank's wire mask over the slots does not depend on the
  others.
- The order is chosen as the seed goes. The next bank is the one that
  loses most if it misses its best free slot (ties go to the most nets,
  then the lowest index).
- The seed is then improved by exchanging the pair that gains most, until
  no exchange gains.

::

  SDP_NUM_BANKS=14 python3 flow/bank_seed.py build/seed/placed.def \
      --lef-dir $PLATFORM_DIR/lef --pair 4 10 --pair 1 12 --pair 8 9

Order and seed
--------------

On the ring's placement (``build/seed``) the order was
2 1 10 9 8 13 12 6 7 3 11 5 0 4. The greedy pass put every bank back in
its own slot, and swap hill climbing found no exchange that gains. The seed
is the ring of the floorplan script, 114,612 um of modelled bank nets.
Each bank in its own best slot, which no assignment reaches, would give
110,989 um (3.2% less).

The seed gives back whatever placement it reads. On the DEF of each
exchange below, and on the twelve-bank ring (``build/seed12``, 91,592 um),
it again kept every bank where it was placed. The placer puts each bank's
issue and crossbar registers next to the bank, so the wire mask taken from
a placement points back at that placement. Without a placement there is
nothing to choose between: every bank has the same connections. This is
why the seed does not change the ring.

Single exchanges
----------------

The model prices an exchange with the outside registers held still. From
the seed, the worst of the 91 pairs (banks 4 and 10) adds 40.6% to the
bank nets and the mean pair adds 18.9%, in the range that the
MacroPlacement progress notes report for shuffled same-size macros (Our
Progress: A Chronology, entry of November 27: 16% on Ariane, 33% on
BlackParrot). We placed three exchanges to see what the
placer makes of them: the model's worst pair, one near the mean (1 and 12)
and a small one (8 and 9). Each is a copy of the floorplan script in its
build folder that exchanges the two entries of its bank table once the
macros are found and reads the pin files from the checkout, given to the
flow as ``FOOTPRINT_TCL``. The banks take
the slot's orientation.

::

  make place FLOW_WORK=build/seed THREADS=4
  make place FLOW_WORK=build/seed-swap-4-10 THREADS=4 FOOTPRINT_TCL=build/seed-swap-4-10/floorplan_swap.tcl
  make placed FLOW_WORK=build/seed THREADS=4

``flow/bank_wirelength.tcl`` read each ``3_3_place_gp.odb`` (variables
``PLACE_ODB``, ``PLACE_SDC``, ``PLATFORM_DIR``, ``SLOW_LIBS``, ``REPORT``
and ``SDP_NUM_BANKS``). The timing at global placement is given with
``scan_en`` held at 0, since its one driver to every SE pin sets the worst
slack there otherwise (-951 ps in every run).

================================= ========== ========== ========== ==========
figure                            ring, seed 4 and 10   1 and 12   8 and 9
================================= ========== ========== ========== ==========
modelled bank nets                0          +40.6%     +24.0%     +5.5%
placer HPWL, global (um)          775,862    793,116    775,983    770,681
change                                       +2.2%      +0.0%      -0.7%
placement overflow                0.0990     0.0990     0.0993     0.0992
signal nets, no scan inputs (um)  712,238    733,740    708,222    706,145
nets at the crossbar (um)         33,096     32,281     39,187     34,771
bank read hops (um)               12,115     9,448      9,444      11,923
bank input hops (um)              12,238     12,168     14,315     11,330
setup WNS, TNS, global (ps)       -28, -85   -13, -49   +6, 0      -68, -263
HPWL, detailed placement (um)     851,338    872,453    853,791    846,568
change                                       +2.5%      +0.3%      -0.6%
setup WNS after repair (ps)       -14.8      -7.0       +11.8      -62.4
least bank stage slack (ps)       539        453        548        543
================================= ========== ========== ========== ==========

The last row is the worst slack of any bank stage after placement
(``reports/bank_read_path.txt``). The exchanges moved the placer's
wirelength by -0.7% to +2.2%, an order below the model. The placer moves
each bank's registers with the bank, as in run bank-swap at twelve banks
(-0.8%). The largest change came from the worst pair, whose bank 10 went
from 76 um to 221 um from the crossbar's centre. Its SRAM-to-output stage
fell from 590 ps to 472 ps and its input stage from 674 ps to 575 ps.

A second placement of the ring (``build/seed-rerun``) gave the same
global placement HPWL to 0.01 um and 851,170 um after detailed placement
(-0.02%), so the differences above are the placer's answer to each
exchange and not run-to-run spread. The small exchange of banks 8 and 9
still moved the total by -0.7%, which is about what any change to the
ring does. We keep the ring as drawn.

Report scripts at 14 and 12 banks
---------------------------------

The placed and routed reports, the wirelength script, the floorplan check
and the unit table now count the banks by query and stop when the count
differs from ``SDP_NUM_BANKS``. The twelve-bank block was synthesized and
placed on its own with ``PRODUCT=sdp`` in ``build/seed12``. The routed bank
report (``build/seed-routed``, a copy of the main flow's ``6_final.odb``)
gives six hops for every bank, and its new last rows name the worst slack
of each stage and the bank that sets it:

::

  worst     580.7     506.7     565.7     610.6     189.8     574.9
  bank          0         6         5         1        10       all

  Worst stage of any bank: 189.8 ps, xbar>sel, set by bank 10

================================= =========================== ===========================
script                            14 banks                    12 banks (``build/seed12``)
================================= =========================== ===========================
``make placed``                   14 rows, least 539.4 ps     12 rows, least 536.2 ps
``make floorplan-check``          all pass                    all pass
``flow/bank_wirelength.tcl``      14 banks                    12 banks
``make synth-units``              sdp_bank x 14, 4,186 cells  sdp_bank x 12, 3,588 cells
``make bank-report``              14 rows, 189.8 ps           not run
``flow/bank_seed.py``             ring kept                   ring kept
``SDP_NUM_BANKS=12`` on 14 banks  every script fails          not applicable
================================= =========================== ===========================

With ``SDP_NUM_BANKS=12`` on the fourteen-bank design, the placed report,
the bank report and the wirelength script stopped with "the design has 14
banks, SDP_NUM_BANKS is 12", the seed and the unit table with the same
words for the DEF and the netlist, and the floorplan check missed the bank
count and the macro count. Each exited with a non-zero status.

The DEF written after placement carries the pin-edge strips as placement
blockages that are both soft and partial. DEF allows only one of the two,
and the DEF reader of the floorplan check refused the file, so the check
now reads a copy without the blockages section. Nothing else in the check
reads blockages.

Not checked
-----------

- Each exchange was placed once. No clock tree, routing or congestion
  map was made for them, and only three of the 91 pairs were placed.
- The routed bank report was not run at twelve banks. ``make finish``
  in ``build/seed12`` stopped at the clock tree after 18 minutes, when the
  clock tree repair left six groups of port registers outside its 10 ps
  window (up to +73 ps, ingress pin registers). That script was being
  changed in the working tree at the time.
- The seed was run only from placed DEFs. It has no input that would
  tell the banks apart before placement.
