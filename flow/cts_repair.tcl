proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return ""
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# PORT REGISTER CLOCKS
set ::port_final 0
source [file join [file dirname [info script]] port_clocks.tcl]

# SCAN ORDER
source [file join [file dirname [info script]] scan_reorder.tcl]

# MACRO CLOCKS ON THE REGISTER TREE
# Each macro clock pin gets an early tap: a buffer at the pin, fed from a net of the register tree above
# the leaf of the macro's nearest input register. The tap climbs one net at a time until the macro's
# inputs meet hold at the fast corner with tap_hold to spare. The SRAM inputs' 50 ps hold is met by the tap
# rather than by hold buffers, the short path from the input registers into the SRAM pays for it, and
# the read path gains it. The buffer keeps the macro pin's load off the upper net. Taps stay above every
# clock gate, since the macros run on the free clock.
set tap_hold 10.0
set tap_levels 4

# Nets from a register clock pin up to the root, lowest first, with those behind a clock gate left out.
proc free_tree_nets {clock_pin} {
    set nets {}
    set net [$clock_pin getNet]
    while {$net ne "NULL"} {
        lappend nets $net
        set driver [driver_of $net]
        if {$driver eq ""} break
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]]} {
            set nets {}
            set net [[$driver getInst] findITerm CLK]
        } elseif {[string match BUF* [$master getName]]} {
            set net [[$driver getInst] findITerm A]
        } else {
            break
        }
        set net [$net getNet]
    }
    return $nets
}

proc arrival {pin side} {
    with_output_to_variable text {report_arrival -scene fast -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "cts: no clock arrival at [get_full_name $pin]" }
    expr {$side eq "early" ? $early : $late}
}

set taps {}
set index 0
foreach entry $::sdp_macro_clock_pins {
    set name [lindex $entry 0]
    set macro [$block findInst [file dirname $name]]
    set clock_iterm [$macro findITerm [file tail $name]]
    lassign [$clock_iterm getAvgXY] found x y
    set inputs [get_pins -of_objects [get_cells [$macro getName]] -filter "direction == input"]
    set nearest ""
    set earliest ""
    foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        set box [$inst getBBox]
        set gap [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$nearest eq "" || $gap < [lindex $nearest 0]} { set nearest [list $gap $clock_pin] }
        set at [arrival [get_pins "[$inst getName]/CLK"] early]
        if {$earliest eq "" || $at < $earliest} { set earliest $at }
    }
    if {$nearest eq ""} { error "cts: no clocked input register found for $name" }
    set candidates [free_tree_nets [lindex $nearest 1]]
    if {![llength $candidates]} { error "cts: no free clock net above the input registers of $name" }
    $clock_iterm connect [lindex $candidates 0]
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name sdp_tap_$index -net_name sdp_tap_$index]
    lappend taps [dict create name $name buffer [$block findInst [get_full_name $buffer]] \
        candidates $candidates level 0 earliest $earliest lead "" done 0]
    incr index
}

# Each round moves the taps still short of the lead one net up the tree.
for {set round 0} {$round < $tap_levels} {incr round} {
    estimate_parasitics -placement
    set moved 0
    foreach position [lsearch -all -exact [lmap tap $taps { dict get $tap done }] 0] {
        set tap [lindex $taps $position]
        set lead [expr {[dict get $tap earliest] - [arrival [get_pins [dict get $tap name]] late]}]
        set inputs [get_pins -of_objects [get_cells [file dirname [dict get $tap name]]] -filter "direction == input"]
        set hold [get_property [lindex [find_timing_paths -path_delay min -scene fast -to $inputs -group_path_count 1] 0] slack]
        dict set tap lead $lead
        dict set tap hold $hold
        set level [dict get $tap level]
        if {$hold >= $tap_hold || $level + 1 >= [llength [dict get $tap candidates]] || $round + 1 == $tap_levels} {
            dict set tap done 1
        } else {
            set input [[dict get $tap buffer] findITerm A]
            $input disconnect
            $input connect [lindex [dict get $tap candidates] [incr level]]
            dict set tap level $level
            incr moved
        }
        lset taps $position $tap
    }
    if {!$moved} break
}

foreach tap $taps {
    set_dont_touch [get_cells [[dict get $tap buffer] getName]]
    puts [format "Macro clock %s: tap %d nets above the leaf, %.1f ps ahead of its earliest input register, hold %.1f ps at FF" \
        [dict get $tap name] [dict get $tap level] [dict get $tap lead] [dict get $tap hold]]
}

# TIMING AFTER THE TREE
# The port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(SDP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# PORT BUFFERS
# Setup repair removes buffers it finds in the way, port buffers included, which left lane0_tready and
# lane2_up straight on logic. A port net whose only cell is its buffer is held, so the buffer stays. The
# scan inputs reach their first flop directly and stay free, since hold repair must buffer them.
foreach port [get_ports *] {
    if {[get_full_name $port] eq "clk"} continue
    set net [get_nets -of_objects $port]
    set cells [get_cells -of_objects [get_pins -of_objects $net]]
    if {[llength $cells] != 1} continue
    if {![string match BUF* [get_property $cells ref_name]]} continue
    set_dont_touch $net
}

# The helper takes its hold margin from the environment, and this stage has its own.
set ::env(HOLD_SLACK_MARGIN) $::env(SDP_CTS_HOLD_MARGIN)
repair_timing_helper {*}$::env(SDP_REPAIR_ARGS)
detailed_placement
check_placement

# PORT REGISTERS AGAIN
# The macro taps load the tree's upper nets, and hold repair and legalization move registers, so a port
# register that the first pass put in the window can leave it (30.7 ps from the mean after routing in
# release 1.4). The second pass moves only the groups now outside the window, and only where it finds a
# better place. A group it leaves outside does not stop the flow, since the first pass has held the
# window before these changes. The new leaves are legalized here, and hold on the moved registers is
# repaired after global route.
set ::port_final 1
source [file join [file dirname [info script]] port_clocks.tcl]
detailed_placement
check_placement
