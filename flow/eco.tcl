# MARGINS
# Both count on the router's own extraction, which the sign-off reads worse. On the layout of run
# release-1 and on a trial ECO of 1,609 hold buffers on it, the sign-off read setup at SS from
# lane2_tready 2.4 and 3.2 ps lower, and hold at FF into the SRAM write data 2.6 to 5.5 ps lower. That
# layout meets both margins (8.4 and 8.0 ps here), so the stage leaves it as it is. SDP_ECO_SETUP_MARGIN and SDP_ECO_HOLD_MARGIN in the environment
# override them for a trial.
set setup_margin 5                        ;# ps, over the 3.2 ps lost to the sign-off's extraction
set hold_margin 6                         ;# ps, over the 5.5 ps, so that hold at FF stays at 0 or more
if {[info exists ::env(SDP_ECO_SETUP_MARGIN)]} { set setup_margin $::env(SDP_ECO_SETUP_MARGIN) }
if {[info exists ::env(SDP_ECO_HOLD_MARGIN)]} { set hold_margin $::env(SDP_ECO_HOLD_MARGIN) }

set started [clock seconds]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] final_rc.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

set block [ord::get_db_block]
set input $::env(RESULTS_DIR)/5_3_fillcell.odb
set output $::env(RESULTS_DIR)/5_4_eco.odb
set failed $::env(RESULTS_DIR)/5_4_eco-failed.odb
file delete -force $output $failed $::env(RESULTS_DIR)/5_4_eco.spef \
    {*}[glob -nocomplain $::env(REPORTS_DIR)/5_4_eco_*]

# TIMING ON EXTRACTED WIRES
# The rules hold one model, so both corners take the same extraction, each through its own read_spef.
define_process_corner -ext_model_index 0 X

proc extracted_timing {spef setup_margin hold_margin} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    list [worst_slack -max -corner slow] [worst_slack -min -corner fast] \
        [llength [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin -group_path_count 1000000 -endpoint_path_count 1]] \
        [llength [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin -group_path_count 1000000 -endpoint_path_count 1]]
}

proc keep_input {input output} {
    # The copy gets the time of its making, or make would count it older than its input.
    file copy -force $input $output
    file mtime $output [clock seconds]
}

set timing_before [extracted_timing $::env(RESULTS_DIR)/5_4_eco_input.spef $setup_margin $hold_margin]
lassign $timing_before setup_before hold_before setup_ends hold_ends
set timing_after $timing_before

set added {}
set resized {}
set removed {}
set moved {}
set touched [dict create]
set rerouted 0
set violations 0
set antennas 0

proc layout_state {block} {
    set state [dict create]
    foreach inst [$block getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $state
}

set repair [expr {$setup_before < $setup_margin || $hold_before < $hold_margin}]
# A metal-only change may repair with spare cells alone, which this stage does not take.
if {$repair && [info exists ::env(SDP_ECO_SPARES_ONLY)] && $::env(SDP_ECO_SPARES_ONLY) eq "1"} {
    report_checks -path_delay max -corner slow -format end -group_path_count 10 > $::env(REPORTS_DIR)/5_4_eco_timing.rpt
    report_checks -path_delay min -corner fast -format end -group_path_count 10 >> $::env(REPORTS_DIR)/5_4_eco_timing.rpt
    error [format "eco: %d setup and %d hold ends miss their margins (setup %.2f ps at SS, hold %.2f ps at FF) on a metal-only change, see 5_4_eco_timing.rpt" \
        $setup_ends $hold_ends $setup_before $hold_before]
}
if {$repair} {
    # REPAIR
    # Pin swaps, gate copies and buffer removal would rewire cells that the repair does not add or size,
    # so only buffers and new sizes are allowed on the routed design. SDP_ECO_REPAIR_ARGS holds the
    # router's own options to the same end.
    remove_fillers
    set before [layout_state $block]
    set_dont_use $::env(DONT_USE_CELLS)
    set repair_args {}
    if {[info exists ::env(SDP_ECO_REPAIR_ARGS)]} { set repair_args $::env(SDP_ECO_REPAIR_ARGS) }
    global_route -start_incremental
    repair_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -skip_pin_swap -skip_gate_cloning -skip_buffer_removal {*}$repair_args

    # LEGALIZATION
    # Every cell that the repair did not add or resize is locked while the placer runs.
    set repaired [layout_state $block]
    dict for {name state} $repaired {
        if {![dict exists $before $name]} {
            lappend added $name
        } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
            lappend resized $name
        }
    }
    set free [dict create]
    foreach name [concat $added $resized] { dict set free $name 1 }
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $free [$inst getName]]} continue
        lappend locked [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    detailed_placement
    foreach entry $locked {
        lassign $entry inst status
        $inst setPlacementStatus $status
    }

    # TOUCHED NETS
    # Every net of a cell that was added, removed, resized or moved is touched. Of a cell that only had a
    # pin moved to another net, such as the load behind a new hold buffer, just the two nets of that pin.
    set after [layout_state $block]
    dict for {name state} $after {
        if {![dict exists $before $name]} {
            foreach net [lindex $state 3] { dict set touched $net 1 }
            continue
        }
        set was [dict get $before $name]
        if {$was eq $state} continue
        if {[lrange $was 0 2] ne [lrange $state 0 2]} {
            if {[lrange $was 1 2] ne [lrange $state 1 2] && ![dict exists $free $name]} { lappend moved $name }
            foreach net [concat [lindex $was 3] [lindex $state 3]] { dict set touched $net 1 }
            continue
        }
        foreach old [lindex $was 3] new [lindex $state 3] {
            if {$old ne $new} {
                dict set touched $old 1
                dict set touched $new 1
            }
        }
    }
    dict for {name state} $before {
        if {[dict exists $after $name]} continue
        lappend removed $name
        foreach net [lindex $state 3] { dict set touched $net 1 }
    }
}

if {![dict size $touched]} {
    keep_input $input $output
    if {$repair} {
        set summary [format "eco: %d setup and %d hold ends miss their margins and the repair changed nothing. 5_4_eco.odb is 5_3_fillcell.odb unchanged." \
            $setup_ends $hold_ends]
    } else {
        set summary [format "eco: every end meets its margin (setup %.2f ps at SS, hold %.2f ps at FF). 5_4_eco.odb is 5_3_fillcell.odb unchanged." \
            $setup_before $hold_before]
    }
} else {
    lassign [eco_route $touched 5_4_eco $failed 1] rerouted violations antennas

    set timing_after [extracted_timing $::env(RESULTS_DIR)/5_4_eco.spef $setup_margin $hold_margin]
    write_db $output
    set summary [format "eco: %d cells added, %d resized, %d nets rerouted, setup at SS %.2f -> %.2f ps, hold at FF %.2f -> %.2f ps, %d router violations" \
        [llength $added] [llength $resized] $rerouted $setup_before [lindex $timing_after 0] $hold_before [lindex $timing_after 1] $violations]
}

# REPORTS
report_checks -path_delay max -corner slow -format end -group_path_count 10 > $::env(REPORTS_DIR)/5_4_eco_timing.rpt
report_checks -path_delay min -corner fast -format end -group_path_count 10 >> $::env(REPORTS_DIR)/5_4_eco_timing.rpt

set masters [dict create]
foreach name $added { dict incr masters [[[$block findInst $name] getMaster] getName] }
set channel [open $::env(REPORTS_DIR)/5_4_eco.rpt w]
puts $channel $summary
puts $channel ""
foreach {label value} [list \
    "Setup margin at SS" [format "%.1f ps" $setup_margin] \
    "Hold margin at FF" [format "%.1f ps" $hold_margin] \
    "Worst setup at SS" [format "%.2f -> %.2f ps" $setup_before [lindex $timing_after 0]] \
    "Worst hold at FF" [format "%.2f -> %.2f ps" $hold_before [lindex $timing_after 1]] \
    "Ends under margin" [format "setup %d -> %d, hold %d -> %d" $setup_ends [lindex $timing_after 2] $hold_ends [lindex $timing_after 3]] \
    "Cells added" [llength $added] \
    "Cells resized" [llength $resized] \
    "Cells removed" [llength $removed] \
    "Other cells moved" [llength $moved] \
    "Nets rerouted" $rerouted \
    "Router violations" $violations \
    "Antenna violations" $antennas \
    "Run time" "[expr {[clock seconds] - $started}] s"] {
    puts $channel [format "%-20s %s" $label $value]
}
if {[dict size $masters]} {
    puts $channel ""
    dict for {master count} $masters { puts $channel [format "Added %-32s %d" $master $count] }
}
foreach name $resized {
    puts $channel [format "Resized %-30s %s -> %s" $name [lindex [dict get $before $name] 0] [lindex [dict get $after $name] 0]]
}
close $channel
puts $summary
