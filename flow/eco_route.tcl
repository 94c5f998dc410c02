# INCREMENTAL ROUTE AND ROUTER CHECK
# Shared by the post-route ECO stage and the metal-only change. The wires of every touched net are
# taken out and routed again inside the open incremental global route; the router's check then reads
# the whole layout, fill included. Any line in its report fails the stage, so a violation of a kind
# that the count does not know still stops it. Returns {rerouted violations antennas}.
proc eco_route {touched stage failed refill} {
    set block [ord::get_db_block]
    set rerouted 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr rerouted
    }
    global_route -end_incremental

    set route_args [list -output_drc $::env(REPORTS_DIR)/${stage}_route_drc.rpt -verbose 1]
    foreach {variable option} {OR_SEED -or_seed VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer \
        VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
        append_env_var route_args $variable $option 1
    }
    detailed_route {*}$route_args
    set antennas [check_antennas -report_file $::env(REPORTS_DIR)/${stage}_antennas.log]

    if {$refill} { filler_placement $::env(FILL_CELLS) }
    global_connect
    check_placement

    set drc_report $::env(REPORTS_DIR)/${stage}_drc.rpt
    drt::check_drc -output_file $drc_report
    set channel [open $drc_report]
    set drc_text [read $channel]
    close $channel
    set violations [regexp -all -line {^violation type:} $drc_text]
    if {$violations || [string trim $drc_text] ne ""} {
        write_db $failed
        error "$stage: the router reports $violations violations, see $drc_report and [file tail $failed]"
    }
    if {![design_is_routed]} {
        write_db $failed
        error "$stage: nets are left unrouted, see [file tail $failed]"
    }
    return [list $rerouted $violations $antennas]
}
