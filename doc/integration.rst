Odemira-SDP integration notes
=============================

The pacer is one flat hard block (``sdp_top``) with one clock, ``clk``, at
1.125 GHz. Its west edge faces the buffer manager, its east edge the four SSP
link layers and the port layer, and its south edge carries the clock, reset
and scan. The ports and their behaviour are specified in the Odemira-SDP
interface. These notes cover what the chip must do around the block.

Clock
-----

``clk`` enters at the middle of the south edge and feeds one tree inside the
block. The port budgets below count from the mean clock arrival at the
block's registers. The chip's tree should therefore reach the ``clk`` pin
earlier than its neighbours' registers by the block's mean insertion delay,
which the block's Liberty model gives. That figure comes from the routed
run, which has not been made yet.

In scan shift the clock runs at 100 MHz with ``scan_en`` high, and in
function ``scan_en`` is low. The pin is not timed against the clock, so the
test controller must change it only while the clock is stopped or at least
one shift period before the next edge.

Reset
-----

``rst_n`` is active low and asynchronous at the pin. It must stay low for at
least 8 cycles of ``clk``. Inside, it passes a two-flop synchroniser and a
one-stage reset tree, so the block enters and leaves reset about four cycles
after ``rst_n`` changes. Transfers in those cycles take place as usual and
are then lost with the rest of the block's state. In test mode the
synchroniser is bypassed and ``rst_n`` drives the tree directly.

The block always resets as a whole. ``lane_reset`` is high while it is in
reset, and ``crd_init`` pulses within 8 cycles after ``rst_n`` rises.

Buffer manager
--------------

- On ``crd_init`` the buffer manager drops any partial packet, reloads
  8 x ``NUM_BANKS`` credits (96) and starts again at a packet boundary.
  ``s_axis_tready`` rises in the cycle after ``crd_init``.
- A DATA packet of B bytes takes ceil(B / 256) credits, and it is sent only
  while the buffer manager holds them. Each ``crd_valid`` pulse returns
  ``crd_lines`` credits.
- DATA packets carry exactly one frame payload: 1,024 bytes, or the rest of
  the transfer for the last one. The beat and ``s_axis_tkeep`` rules, and
  those for TAG_OPEN, CONFIG and TAG_ABORT, are in the interface, section
  Packets on the ingress stream.
- A tag may be opened again only after the credit pulse that carries its
  ``crd_tag_done``. A TAG_OPEN before that is dropped.
- ``crd_drops`` counts dropped packets and wraps at 256. Firmware can sample
  it to find packets that broke these rules.

Link and port layers
--------------------

While ``lane_reset`` is high:

- each link layer ends any frame that it was receiving from the block
  without a good CRC, and takes its ``laneN_up`` low;
- the port layer closes every connection of the block and discards the
  ACK and NAK responses still due.

After reset the block uses a lane only once its ``laneN_up`` has been seen
low and then high. ``laneN_ack`` and ``laneN_nak`` must answer the frames of
a lane in order, one pulse each. The link layers' own clock crossing is on
their side of the east edge.

Staging held by a dead port
---------------------------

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

Every port meets a flop at its pin, and no path runs from an input to an
output. External delays count from the mean clock arrival at the block's
registers. Minimum delays are 0 ps.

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

The inside figures are for ``func`` (889 ps) before the 5% OCV derate. Scan
ports shift at 10 ns, with the same external delay. The west pins are on M6
over the west bank column, the east pins on M4, and the south pins on M5.

Pin order
---------

The west and east pin orders are in ``floorplan/pins_west.txt`` and
``floorplan/pins_east.txt``, one port bit a line, north to south. The south
order is in ``floorplan/pins_south.txt``, west to east. Lane k and its
connection pins sit in the middle of the k-th quarter of the east edge,
counted from the north. The neighbouring units should order their pins the
same way to keep the channel between them free of crossings.

Hand-off views
--------------

The flow builds these views through the Makefile. The file names under
``build/`` are to be confirmed when the hand-off target lands.

=========== ================================ ===================================
view        file (to be confirmed)           content
=========== ================================ ===================================
layout      ``build/sdp/sdp_top.gds``        routed block with its macros
abstract    ``build/sdp/sdp_top.lef``        outline, pins, obstructions on M1 to
                                             M7, supply pins on M9
timing      ``build/sdp/sdp_top_CORNER.lib`` one model per corner (SS 0.63 V
                                             100 C, FF, typical)
netlist     ``build/sdp/sdp_top.v``          scan chains stitched
parasitics  ``build/sdp/sdp_top.spef``       the kit's one RC set
constraints ``build/sdp/sdp_top_MODE.sdc``   ``func`` and ``shift``
=========== ================================ ===================================

The timing models rest on SRAM views that exist at the typical corner only,
derated by 10%, so their figures for the macro paths are estimates.
