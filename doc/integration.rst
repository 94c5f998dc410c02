Odemira-SDP integration notes
=============================

The pacer is one flat hard block (``sdp_top``) with one clock, ``clk``, at
1.125 GHz, on a square die of 231.93 um. Its west edge faces the buffer
manager, its east edge the four SSP link layers and the port layer, and its
south edge carries the clock, reset and scan. The ports and their behaviour
are specified in the Odemira-SDP interface. These notes cover what the chip
must do around the block.

The notes up to Odemira-SDP-14 describe the twelve-bank block, whose layout
figures come from release 1.3, run release-1.3, and its hand-off views. The
fourteen-bank product of release 2.0 is integrated in the same way, and
its own figures are in the section Odemira-SDP-14 at the end. Release 1.3 keeps release 1.2's outline, pins, abstract LEF
(byte for byte) and constraints, and so release 1.0's (release notes).
Its netlist, GDS, SPEF and timing models replace release 1.2's. Its mean
clock insertion delay lies within 5 ps of release 1.1's at each corner (SS
311.2, TT 232.2, FF 187.2 ps), and the spread about it is wider (the table
below, from run release-1.3's hand-off views).

Clock
-----

``clk`` enters at the middle of the south edge and feeds one tree inside the
block. The port budgets below count from the mean clock arrival at the
block's registers, so the chip's tree should reach the ``clk`` pin earlier
than the neighbours' registers by that mean insertion delay. Measured from
the ``clk`` pin to the clock pin of every register, without derates (the
SRAMs hang on early taps of the tree and are left out):

======  ========  ========  ========
corner  mean      earliest  latest
======  ========  ========  ========
SS      307.1 ps  273.3 ps  352.6 ps
TT      231.3 ps  201.9 ps  265.0 ps
FF      188.6 ps  162.5 ps  215.7 ps
======  ========  ========  ========

In scan shift the clock runs at 100 MHz with ``scan_en`` high, and in
function ``scan_en`` is low. The pin is not timed against the clock, so the
test controller must change it only while the clock is stopped or at least
one shift period before the next edge.

Reset
-----

``rst_n`` is active low and asynchronous at the pin. It must stay low for at
least 8 cycles of ``clk``. Inside, it passes a two-flop synchroniser and a
two-stage reset tree, so the block enters and leaves reset about four cycles
after ``rst_n`` changes, in every mode. Transfers in those cycles take place
as usual and are then lost with the rest of the block's state. The block
always resets as a whole, and its neighbours must follow it:

================  ===================  ==================================================
signal            unit                 duty
================  ===================  ==================================================
``crd_init``      buffer manager       drop any partial packet, reload 8 x ``NUM_BANKS``
                                       credits (96, or 112 in Odemira-SDP-14) and start
                                       again at a packet boundary; ``s_axis_tready``
                                       rises in the next cycle
``lane_reset``    link layers          end any frame received from the block without a
                                       good CRC and take ``laneN_up`` low
``lane_reset``    port layer           close every connection of the block and discard
                                       the ACK and NAK responses still due
``laneN_up``      link layer N         after reset, go low and then high; the block uses
                                       lane N only once it has seen both
================  ===================  ==================================================

``lane_reset`` is high while the block is in reset, and ``crd_init`` pulses
within 8 cycles after ``rst_n`` rises.

Buffer manager
--------------

- A DATA packet of B bytes takes ceil(B / 256) credits, and it is sent only
  while the buffer manager holds them. Each ``crd_valid`` pulse returns
  ``crd_lines`` credits.
- DATA packets carry exactly one frame payload: 1,024 bytes, or the rest of
  the transfer for the last one. The beat and ``s_axis_tkeep`` rules, and
  those for TAG_OPEN, CONFIG and TAG_ABORT, are in the interface, section
  Packets on the ingress stream.
- Bit 27 of TAG_OPEN names the port of the tag, and it must be the port
  through which the tag's command came. Port 0 holds lane 0 and the lane
  that LANE_MAP pairs with it. A lane counts, opens for and dispatches only
  the tags of its own port, so a tag with the wrong port bit leaves by the
  wrong port, or waits for an initiator that its lanes cannot reach. The rule
  answers case S3 of the Design review, and the interface gives it in
  section Scheduling and connections.
- A tag may be opened again only after the credit pulse that carries its
  ``crd_tag_done``. A TAG_OPEN before that is dropped.
- LANE_MAP must be written while no tag is live. From release 1.2 a write
  whose beat the block takes while a tag is live, or in the cycle of the last
  live tag's ``crd_tag_done`` pulse, is refused and counted in ``crd_drops``,
  even when it writes the value that LANE_MAP already holds. Firmware should
  write LANE_MAP after the last tag's pulse and before the next TAG_OPEN.
  Release 1.1 applies such a write.
- ``crd_drops`` counts dropped packets and refused CONFIG beats, and wraps at
  256. It can step by 2 in one cycle. Firmware can sample it to find packets
  that broke these rules.

Link and port layers
--------------------

``laneN_ack`` and ``laneN_nak`` must answer the frames of a lane in order,
one pulse each. The link layers' own clock crossing is on their side of the
east edge.

When both lanes of a port are down, the frames already handed to them stay
parked in order, and staged frames of initiators that only that port reaches
keep their lines. The other port's lanes may still open to those initiators.
The port layer must refuse such an open, and each refusal costs the lane a
64-cycle back-off. The lines return only when a lane of the dead port comes
up, or when the buffer manager sends a TAG_ABORT for each affected tag. Until
then the credits stay short, and if enough lines are held, ingress stops.
Firmware must therefore abort the tags of an initiator that has become
unreachable.

Port timing
-----------

Every port but ``s_axis_tvalid`` and ``laneN_tready`` meets a flop at its
pin, and no path runs from an input to an output. ``s_axis_tvalid`` is
qualified by ``s_axis_tready`` before the stream's input registers, and
``laneN_tready`` drives the enables of the lane's output registers. External
delays count from the mean clock arrival at the block's
registers, in the table of the Clock section. Minimum delays are 0 ps.

===== ============================================ ============ ==========
edge  ports                                        external     inside
                                                   delay (max)  the block
===== ============================================ ============ ==========
west  ``s_axis_*``, ``crd_*``                      400 ps       462 ps
east  ``laneN_*``, ``connN_*``, ``lane_reset``     578 ps       284 ps
south ``scan_in``, ``scan_out``                    400 ps       462 ps
south ``scan_en``                                  static
south ``rst_n``                                    asynchronous
south ``clk``                                      clock
===== ============================================ ============ ==========

The inside figure is the period of ``func`` (889 ps) less the external
delay and 27 ps of setup uncertainty, before the 5% OCV derate. Scan ports
shift at 10 ns, with the same external delay. The SDCs set each port delay
against the register whose clock arrives nearest the mean, through the
sign-off's port budget helper, which they source.

Pin order and abutment
----------------------

The west pins are on M6 over the west bank column, the east pins on M4 and
the south pins on M5. The tables ``floorplan/pin_order_east.csv`` and
``floorplan/pin_order_west.csv`` give every pin bit north to south, with its
layer, its position from the die's south-west corner and its group. They are
generated from the routed layout (``make pin-order``), and ``make
pin-order-check`` fails when they no longer match it.

The east edge is abutted by the four link layers in lane order, lane 0 at
the north end and lane 3 at the south end. Builder k owns the k-th quarter of
the east edge, counted from the north: its frame buffers stand in the middle
of that quarter, with its lane flops between them and the edge, and lane k's
pins sit in the middle of the same quarter (the Odemira-SDP plan, section
Floorplan). Each link layer opposite its own quarter therefore takes its 46
lane and connection wires straight across the channel, and no lane crosses
another. With the reset value of LANE_MAP, the two lanes of each x2 port are
also neighbours (lanes 0 and 1 in the north half, 2 and 3 in the south). The
port layer's connection pins of lane k lie in lane k's group, so its
connection control for each lane should sit beside that lane's link layer.
``lane_reset`` is the northmost east pin and reaches every link layer and
the port layer.

==============  ==========================  ==============
group           east pins, y (um)           abutted by
==============  ==========================  ==============
all lanes       215.4 (``lane_reset``)      link and port layers
lane 0          214.8 to 188.9              link layer 0
lane 1          157.6 to 131.7              link layer 1
lane 2          100.2 to 74.3               link layer 2
lane 3          42.8 to 16.9                link layer 3
==============  ==========================  ==============

The buffer manager abuts the whole west edge. Its credit return pins
(``crd_*``, 204.4 to 185.1 um) are at the north end, and the ingress stream
(``s_axis_tready``, ``tvalid``, ``tlast``, ``tuser``, ``tkeep``, then
``tdata`` from bit 127 down to bit 0, 184.1 to 27.5 um) runs south from
them.

Hand-off views
--------------

``make handoff`` builds every view from the routed database into
``build/handoff`` (``HANDOFF_DIR``), and ``make handoff-check`` compares the
timing models with full timing of the same layout.

==================================  ==================================================
file                                content and use
==================================  ==================================================
``sdp_top.gds``                     layout with its power grid; the SRAMs have no
                                    layout in the kit and are placed as empty cells
``sdp_top.lef``                     abstract: outline, pins, M1 to M7 closed, M8
                                    straps as obstructions, supply pins on M9
``sdp_top_SS.lib``, ``_TT``,        timing model of ``func`` at SS (0.63 V, 100 C),
``_FF``                             TT (0.7 V, 25 C) and FF (0.77 V, 0 C)
``sdp_top.v``                       netlist, scan chains stitched, no taps or fillers
``sdp_top.spef``                    parasitics of the kit's one RC corner, used by
                                    sign-off at SS, TT and FF
``sdp_top_func.sdc``,               the sign-off constraints of ``func`` and ``shift``
``sdp_top_shift.sdc``
==================================  ==================================================

The abstract has 175 west pins on M6, 185 east pins on M4 and 19 south pins
on M5, with 85 M8 straps as obstructions and 21 VDD and 22 VSS pins on M9.

The timing models are written one corner at a time from ``func``, without
the driving cells of the SDC. Their setup and hold arcs already carry the
block's derates (5% on cells and wires, 10% on the SRAMs), and the chip must
not derate them again. Their clock-to-output arcs carry none, so the chip
derates them as it does any cell's delays. The SRAM views exist at the
typical corner only, so the SRAM paths of every model are estimates.

The model check times four to eight ports of each edge (``s_axis_*`` and
``crd_*``, ``laneN_*`` and ``connN_*``, ``scan_in`` and ``scan_out``) on the
same database and SPEF, and fails beyond 5 ps, the hold margin that the flow
leaves at the registers.

Each output pin of a model carries the capacitance of its net inside the
block (up to 5.3 fF, on ``conn2_dest[2]``, in release 1.0), and the clock-to-output tables
are indexed by the total load including it. The chip's timer adds that
capacitance to the load of the net, as it does for any cell, and the arcs
then contain the wire from the output's driver to its pin. The check reads
the tables in the same way. On the views of run record-1.3 every arc
agrees as follows (release 1.1 read -0.51, -0.38 and -0.27 ps):

======  ==========================  ==================
corner  worst arc, model            arcs beyond 5 ps
        against full timing         (of 72)
======  ==========================  ==================
SS      +0.75 ps                    0
TT      +0.67 ps                    0
FF      +0.51 ps                    0
======  ==========================  ==================

A timer reading the SS model under a small wrapper netlist gives the same
arrivals as the check. At 40 fF on every output the SS arcs of run route-e
agreed within 0.43 ps as well. Note that the delay from a driver to its pin grows with the
load (20 ps at 10 fF and 66 ps at 40 fF on ``conn2_dest[2]`` at SS), and that
it is already in the models. The chip must not add it again.

Supply and IR drop
------------------

The block's supply pins are the M9 straps, 21 for VDD and 22 for VSS,
1.6 um wide every 10.8 um across the die, each one a pin over the full
height. The chip's grid must connect to them. The M8 straps (1.6 um every
5.4 um) lie under them, so the chip's M8 may not cross the block.

The specification allows a static drop of 3% on each rail inside the block,
measured from its M9 pins. The drop of the chip's grid from the bumps to
those pins comes on top and is the chip's own budget. The sign-off analyses
the drop at TT (0.7 V) with each macro at its model's power plus 0.84 mW for
each bank, which brings every macro to at least the specification's figure
(4 mW a bank, 3 mW a frame buffer, 2 mW for the context macro). On the
layout of run release-1.3 this read 0.87% (6.1 mV, at a macro clock tap) on VDD and 1.14% (8.0 mV, at a clock buffer) on VSS
(release 1.1: 0.97% and 0.70%).

SLVT share
----------

SLVT cells are 9.0% of the standard cells of run release-1.3 (8,166 of
90,374, taps, fillers and decaps excluded), against a limit of 25%
(release 1.1: 5.4%, release 1.0: 2.3%).

Spare cells
-----------

From release 1.3 the block carries 79 clusters of spare cells on a 26 um
grid, so that a later logic fix can be made in the metal layers alone and
the base layers of the released GDS stay (plan, Spare cells). Each cluster
holds three scan flops, 17 gates (inverters, NAND2, NOR2, AND2, OR2, AO21,
OA21, AO22, AO32, AND4, XOR2 and a BUFx4) and a tie-low cell, 1,659 cells
and 215 um2 in all. Every standard cell lies within 30 um of a cluster.

``floorplan/spares.csv`` lists every spare with its cluster, kind, cell,
place and whether it is still free, generated from the routed DEF by ``make
spare-inventory``. ``make spare-find KIND=nand2 AT="60 98" COUNT=3`` names
the nearest free spares of a kind to a point, read from the routed DEF, so it
skips spares that a fix has already taken.

A metal-only change uses them as follows.

- Take spares near the logic to change, with ``make spare-find``, and keep
  their names.
- Disconnect the inputs to use from the cluster's tie net
  (``spare_C_R_low``) and connect them, and the output, to the logic. A
  spare flop keeps its clock, scan enable and chain links: only its D pin
  and the loads of its QN change. Its QN is the inverse of the stored bit;
  an inverter of the cluster gives Q.
- A register on a gated clock takes a spare flop with a feedback mux (an
  AO22 and an inverter) as its enable. The spare flops count as port
  registers in the layout's port register step, so one may also serve a
  port path; the sign-off holds every port register within 44.45 ps of the
  mean arrival.
- Route only the changed nets, keep every cell and the fill in place, and
  sign off with ``base_layers``, ``pins``, ``pin_order`` and ``outline`` in
  the ``[frozen]`` table. A fix that moves a spare's clock pin to another
  ungated leaf lists the spare under the ``clock_tree`` exception and has
  shift hold timed again.
- Hold can be mended only with spare cells, such as the cluster's BUFx4 or
  an AND2 with an input tied high through an inverter.

A cluster offers 17 gates and 3 flops, and every point of the core has up
to four clusters within reach, so a fix of a few dozen gates fits. A larger
fix, such as ECO 1's 64-input OR, stays a placement change.

Release 1.4 (ECO 2) took 21 spares, all gates and buffers, in 12 clusters
(column_row): 12 at the ingress in 0_2, 0_4, 1_2, 1_3 and 1_4, six between
the ingress and the lanes in 2_2, 2_3, 2_4 and 3_4, and three at the lanes
in 5_4, 5_5 and 6_5. ``floorplan/spares.csv`` now
names each taken spare by what it reads and feeds, and
``floorplan/eco2_binding.csv`` gives each one's planned point. 1,559 spares
stay free, no spare flop among the taken ones, so all 237 spare flops and
every cluster outside those twelve are whole; the spare check of the ECO'd
layout still finds every standard cell within 26.0 um of a cluster with free
spares, and the free spares at 1.31% of the standard-cell area.

What sign-off covered
---------------------

The whole sign-off of run release-1.3 covered:

- setup and hold at SS, TT and FF in ``func`` and ``shift``, on the
  parasitics delivered here, with port budgets and port register skew;
- DRC against the kit's deck, with nothing beyond its stock markers, the
  router's own check, and LVS as far as the kit allows (pins traced);
- the crossing search, equivalence of the routed netlist with the
  synthesized one and with the RTL, and simulation of the netlist;
- power and static IR drop with the specification's macro power;
- scan shift through all eight chains of the routed netlist, the spares'
  share and reach, and the hand-off model check, by the project's own
  checks.

It did not cover:

- the SRAMs beyond their typical view, which sign-off derates by 10% at
  every corner;
- a transistor-level LVS, since the kit has no LVS deck;
- antennas, since the kit has no antenna rules.

Odemira-SDP-14
--------------

Odemira-SDP-14 (release 2.0; figures from run record-2.0b) has the ports, pin order,
protocol, clocking, reset, SDCs and supply scheme of Odemira-SDP, on a
larger outline with 23 SRAM macros. Everything above holds for it except
the figures in this section.

=============================  ===============================================
item                           Odemira-SDP-14
=============================  ===============================================
outline                        234.90 um square, core 232.74 um
SRAM macros                    14 ``fakeram_256x64``, 8 ``fakeram7_128x64``,
                               1 ``fakeregfile_64x64``
line credits after reset       112 (``crd_init``)
pins                           same order, layers and edges;
                               ``floorplan/sdp14/pin_order_east.csv`` and
                               ``pin_order_west.csv`` give the positions
supply pins                    22 VDD and 22 VSS straps on M9 (abstract), 86 M8 straps as obstructions
power, TT, workload            112.06 mW (release 1.4: 102.15 mW)
static IR drop                 1.24% (8.7 mV) on the worst rail
SLVT share                     3.8%
spare cells                    1.27%, 26.5 um (``floorplan/sdp14/spares.csv``)
=============================  ===============================================

The clock insertion delay, measured as for Odemira-SDP:

======  ========  ========  ========
corner  mean      earliest  latest
======  ========  ========  ========
SS      342.1 ps  326.5 ps  369.2 ps
TT      257.0 ps  244.8 ps  277.0 ps
FF      208.8 ps  197.3 ps  224.9 ps
======  ========  ========  ========

These are 35, 26 and 20 ps later than Odemira-SDP's at SS, TT and FF
(run record-2.0b's hand-off views). The chip's tree must allow for them.

The hand-off views are those listed under Hand-off views, built by ``make
handoff`` into ``build/handoff14``. The abstract keeps the cell name
``sdp_top``: the controller has one pacer and instantiates one of the two
products, and the RTL, the testbench and the netlist name the top
``sdp_top`` in both. A library that holds both products' views must keep
them in separate folders, and the chip's flow must read the LEF, Liberty
and netlist of one product only. The fourteen-bank abstract is 234.90 um
wide against 231.93 um, which a mix-up shows at once. The model check of run record-2.0b found every arc within 1 ps of full
timing (worst +0.98 ps at SS, +0.57 ps at TT and +0.43 ps at FF, none of the
72 beyond 5 ps).

The chip's supply budget must take the fourteen-bank figure. The two more
banks add about 8.1 mW (2 x 4.03 mW), and the larger clock tree and longer
wires the rest.

