Trial placement at 889 ps
=========================

Three placement runs were made on the designed floorplan while the RTL was
being completed, with the flow's constraints (scan_en and test_mode free),
scan flops swapped in and the chains stitched after global placement.

==========  ================  ========  =========  ==========================
run         RTL               WNS (ps)  TNS (ps)   worst path
==========  ================  ========  =========  ==========================
place-1     partial           -55.4     -163.1     builder ring fill count
place-2     partial           -49.9     -268.7     scheduler lane totals
place-3     e10793b           +2.9      0          initiator chooser count
==========  ================  ========  =========  ==========================

In place-1 the worst path ran from the registered lane status in the frame
builder through the ring's fill arithmetic (``u_ring.filled``). In place-2
it ran through a chain of three adders that summed a lane's queue count
with its partner's for the dispatch cap (``pair_total``). Both units were
still being written between these runs, and we did not trace which change
removed each path. place-3, on the complete RTL, met the clock at placement
with 4.2% SLVT cells and 53.5% utilization on a 231.7 um die. Every stage of
the twelve bank read paths had at least 137 ps of setup slack at placement.

Hold was not repaired before the clock tree in these runs.
