# CLOCK TREE
# Macro clock pins come off the clock before the tree and go back on it after. One skew bound for the
# whole tree keeps the port registers near the mean arrival. The two clustering flags are the stock
# flow's, which CTS_ARGS replaces.
export PRE_CTS_TCL = $(SDP_ROOT)/flow/cts_macros_off.tcl
export POST_CTS_TCL = $(SDP_ROOT)/flow/cts_repair.tcl
# The leaves aim at 45 ps of slew at the registers at SS, where the libraries would give 32.6 ps: with
# the spare flops as sinks, that took the tree from 2,706 to 1,866 buffers and its cells' power from
# 7.7 to 6.1 mW at the workload (runs trial-spares4 and trial-x1). The sign-off bounds the clock slew
# at 60 ps at TT.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -max_skew 25 -max_sink_slew 80 -max_slew 45

# TIMING REPAIR
# The SDC is sourced again after the tree, so the flow's own repair at this stage is skipped, and the
# hook repairs with a hold margin of its own. Both stages aim for 5 ps. Detailed routing and extraction
# took up to 3.4 ps of hold from ends that global route had left at 5 ps (run route-e). A margin under
# 0 at global route saved more than half of its hold buffers but left ends at -0.4 ps (run route-phys2).
# Both repairs take the router's options in SDP_REPAIR_ARGS (tools), which keep hold buffers to the ends
# that miss the margin: without them the repair after global route padded 172 such ends with 2,394
# buffers in the first layout with spares (run spares-1).
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_GLOBAL_ROUTE_TCL = $(SDP_ROOT)/flow/grt_repair.tcl
export SETUP_SLACK_MARGIN = 10
export SDP_CTS_HOLD_MARGIN = 5
export HOLD_SLACK_MARGIN = 5

# FINISH
# No macro has a layout. The platform's pattern (fakeram.*) misses the context macro.
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(SDP_ROOT)/flow/final_rc.tcl
