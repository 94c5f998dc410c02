# REPAIR OPTIONS
# The repair after global route takes the same options of its own as the repair after the tree
# (SDP_REPAIR_ARGS), which keep hold repair to the ends that miss its margin.
if {![info exists ::sdp_stock_repair_timing]} {
    rename ::repair_timing_helper ::sdp_stock_repair_timing_helper
    set ::sdp_stock_repair_timing 1
    proc ::repair_timing_helper {args} {
        ::sdp_stock_repair_timing_helper {*}$::env(SDP_REPAIR_ARGS) {*}$args
    }
}
