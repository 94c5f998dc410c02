# Port budgets count from the mean clock arrival at the registers, and every register on a port path must
# stay within 30 ps of it at each corner. The tree builder balances its leaves only to its skew bound, so
# a port register can sit 10 to 20 ps from the mean, and where it sits changes with every change of the
# placed netlist. This step puts every port register within port_window of the mean at both corners. The
# registers of one leaf net that lie further out move together, to the place that leaves their worst
# register nearest the mean with the sinks' slew under port_slew: another leaf of their branch within
# port_reach, or a new leaf buffer at their centre, hung from a net of their own branch (their old leaf
# up to the root or their clock gate) with a drive from port_cells, directly or behind a delay stage
# from port_stage_cells. A register left outside the window stops the flow.
set port_window 10.0
set port_levels 4                         ;# nets of the branch that a new leaf may hang from
set port_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set port_stage_cells {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set db [ord::get_db]
set port_slew 60.0                        ;# ps at the slow corner

proc mid_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}

# Nets from a register's clock pin up to the root or to its clock gate's output, lowest first.
proc branch_nets {clock_pin} {
    set nets {}
    set net [$clock_pin getNet]
    while {$net ne "NULL"} {
        lappend nets $net
        set driver [driver_of $net]
        if {$driver eq ""} break
        set master [[$driver getInst] getMaster]
        if {![string match BUF* [$master getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $nets
}

estimate_parasitics -placement
set registers {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend registers $inst }
}
set mean [dict create]
foreach scene {slow fast} {
    set sum 0.0
    set count 0
    set low ""
    set high ""
    for {set i 0} {$i < [llength $registers]} {incr i 7} {
        set at [mid_arrival [get_pins "[[lindex $registers $i] getName]/CLK"] $scene]
        if {$at eq ""} continue
        set sum [expr {$sum + $at}]
        incr count
        if {$low eq "" || $at < $low} { set low $at }
        if {$high eq "" || $at > $high} { set high $at }
    }
    dict set mean $scene [expr {$sum / $count}]
    puts [format "Clock arrival at the registers, %s: mean %.1f ps, %.1f to %.1f ps over every seventh register" \
        $scene [dict get $mean $scene] $low $high]
}

proc worst_offset {insts} {
    set worst 0.0
    foreach inst $insts {
        foreach scene {slow fast} {
            set offset [expr {[mid_arrival [get_pins "[$inst getName]/CLK"] $scene] - [dict get $::port_mean $scene]}]
            if {abs($offset) > abs($worst)} { set worst $offset }
        }
    }
    return $worst
}
set ::port_mean $mean

set port_registers [get_cells -quiet [concat \
    [get_fanout -from [get_ports -quiet {s_axis_* lane*_tready lane*_ack lane*_nak lane*_up conn*_opened conn*_rejected conn*_closed}] \
        -endpoints_only -only_cells] \
    [get_fanin -to [get_ports -quiet {s_axis_tready crd_* lane*_tdata* lane*_tvalid lane*_tlast lane_reset conn*_open conn*_close conn*_dest*}] \
        -startpoints_only -only_cells]]]
# The spare flops count as port registers, so that a later fix can give a port path a spare flop
# without a clock change.
set port_insts {}
foreach cell $port_registers {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL"} { lappend port_insts $inst }
}
foreach inst [$block getInsts] {
    if {[string match spare_*_flop_* [$inst getName]]} { lappend port_insts $inst }
}
set kept 0
set groups [dict create]
set port_count 0
foreach inst $port_insts {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr port_count
    if {abs([worst_offset [list $inst]]) <= $port_window} {
        incr kept
    } else {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
}

# Each group, one after another, tries every other leaf net of its own branch top (the root or its
# clock gate) within port_reach, and a new leaf buffer at its centre on each branch net and drive; it
# keeps the place that leaves its worst register nearest the mean, or stays where it was.
set port_reach 40.0

proc move_clock_pins {insts net} {
    foreach inst $insts {
        set pin [$inst findITerm CLK]
        $pin disconnect
        $pin connect $net
    }
}

proc group_state {insts} {
    estimate_parasitics -placement
    set worst [worst_offset $insts]
    set slew [tcl::mathfunc::max {*}[lmap inst $insts { get_property [get_pins "[$inst getName]/CLK"] slew_max }]]
    list $worst $slew
}

# Leaf nets with their sinks' centre and their branch top.
set leaf_nets {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} { lappend sinks $iterm }
    }
    if {![llength $sinks]} continue
    set x 0
    set y 0
    foreach sink $sinks {
        lassign [[$sink getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    lappend leaf_nets [list $net [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}] [lindex [branch_nets [lindex $sinks 0]] end]]
}

set left {}
set moved 0
set built 0
if {![info exists ::port_index]} { set ::port_index 0 }
dict for {leaf insts} $groups {
    set home [[[lindex $insts 0] findITerm CLK] getNet]
    set nets [branch_nets [[lindex $insts 0] findITerm CLK]]
    set top [lindex $nets end]
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        incr x $ix
        incr y $iy
    }
    set x [expr {$x / [llength $insts]}]
    set y [expr {$y / [llength $insts]}]
    lassign [group_state $insts] before slew
    set best [list $before home]

    foreach candidate $leaf_nets {
        lassign $candidate net leaf_x leaf_y leaf_top
        if {$net eq $home || $leaf_top ne $top} continue
        if {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu) > $port_reach} continue
        move_clock_pins $insts $net
        lassign [group_state $insts] worst slew
        if {$slew <= $port_slew && abs($worst) < abs([lindex $best 0])} { set best [list $worst leaf $net] }
    }
    move_clock_pins $insts $home

    set buffer [insert_buffer -buffer_cell [lindex $port_cells 0] \
        -load_pins [lmap inst $insts { get_pins "[$inst getName]/CLK" }] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name sdp_port_clk_$::port_index -net_name sdp_port_clk_$::port_index]
    set buffer [$block findInst [get_full_name $buffer]]
    set buffer_net [[$buffer findITerm Y] getNet]
    set input [$buffer findITerm A]
    # A delay stage ahead of the new leaf, for groups that one branch level moves too far.
    set stage [insert_buffer -buffer_cell [lindex $port_stage_cells 0] -load_pins [get_pins "[$buffer getName]/A"] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name sdp_port_stage_$::port_index -net_name sdp_port_stage_$::port_index]
    set stage [$block findInst [get_full_name $stage]]
    set stage_net [[$stage findITerm Y] getNet]
    set stage_input [$stage findITerm A]

    proc hang {level cell stage_cell} {
        upvar nets nets buffer buffer input input stage stage stage_input stage_input stage_net stage_net db db
        $input disconnect
        $stage_input disconnect
        if {$stage_cell eq ""} {
            $input connect [lindex $nets $level]
        } else {
            $stage_input connect [lindex $nets $level]
            $stage swapMaster [$db findMaster $stage_cell]
            $input connect $stage_net
        }
        $buffer swapMaster [$db findMaster $cell]
    }

    for {set level 0} {$level < min($port_levels, [llength $nets])} {incr level} {
        foreach cell $port_cells {
            foreach stage_cell [concat {{}} $port_stage_cells] {
                hang $level $cell $stage_cell
                lassign [group_state $insts] worst slew
                if {$slew <= $port_slew && abs($worst) < abs([lindex $best 0])} {
                    set best [list $worst buffer $level $cell $stage_cell]
                }
            }
        }
    }

    lassign $best worst kind
    if {$kind eq "buffer"} {
        lassign $best worst kind level cell stage_cell
        hang $level $cell $stage_cell
        set_dont_touch [get_cells [$buffer getName]]
        set where "a new leaf [$buffer getName] ($cell) on the branch net $level above their leaf"
        if {$stage_cell eq ""} {
            odb::dbInst_destroy $stage
            odb::dbNet_destroy $stage_net
        } else {
            set_dont_touch [get_cells [$stage getName]]
            append where ", behind a $stage_cell"
        }
        incr built
        incr ::port_index
    } else {
        move_clock_pins $insts [expr {$kind eq "leaf" ? [lindex $best 2] : $home}]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $buffer_net
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $stage_net
        set where [expr {$kind eq "leaf" ? "the leaf [[lindex $best 2] getName]" : "their own leaf"}]
    }
    lassign [group_state $insts] worst slew
    incr moved [expr {$kind eq "home" ? 0 : [llength $insts]}]
    puts [format "Port registers %s and %d more: %+.1f ps, now %+.1f ps on %s" \
        [[lindex $insts 0] getName] [expr {[llength $insts] - 1}] $before $worst $where]
    if {abs($worst) > $port_window} {
        lappend left "[[lindex $insts 0] getName] and [expr {[llength $insts] - 1}] more ([format %+.1f $worst] ps)"
    }
}
puts [format "Port registers: %d of %d within %.0f ps of the mean clock arrival, %d moved (%d new leaves), %d groups left" \
    $kept $port_count $port_window $moved $built [llength $left]]
foreach entry $left { puts "  left: $entry" }
if {[llength $left] && !$::port_final} { error "cts: port registers left outside the window of $port_window ps" }
