# SCAN ORDER BY CLOCK LEAF
# With the tree built, each chain is reordered so that the flops of one leaf net follow each other, and
# the leaves follow the tree. A shift link then sees little skew and little derate beyond the clock path
# that both flops share, which spares most of the hold buffers that scan would need. Every chain keeps
# its own flops, so lengths stay as stitched, and no chain ends on a synchronizer's first stage.
set block [ord::get_db_block]

proc leaf_arrival {flop} {
    with_output_to_variable text {report_arrival -scene fast -digits 3 [get_pins "[$flop getName]/CLK"]}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "scan order: no clock arrival at [$flop getName]"
    }
    return $late
}

# Tree cells from the root down to the cell that drives a clock pin.
proc clock_path {clock_pin} {
    set path {}
    set net [$clock_pin getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        if {[$inst findITerm $input] eq "NULL"} break
        set path [linsert $path 0 [$inst getName]]
        set net [[$inst findITerm $input] getNet]
    }
    return $path
}

proc tree_order {left right} {
    set left_path [lindex $left 1]
    set right_path [lindex $right 1]
    foreach a $left_path b $right_path {
        if {$a eq $b} continue
        if {$a eq "" || $b eq ""} break
        set gap [expr {[dict get $::scan_mean $b] - [dict get $::scan_mean $a]}]
        if {$gap != 0} { return [expr {$gap > 0 ? 1 : -1}] }
        return [string compare $a $b]
    }
    set gap [expr {[lindex $right 2] - [lindex $left 2]}]
    expr {$gap > 0 ? 1 : ($gap < 0 ? -1 : [string compare [lindex $left 0] [lindex $right 0]])}
}

# Loads of a net, followed through buffers: {kind entry term}, where entry is the pin on the given net and
# kind tells a port from a cell pin.
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out eq "NULL"} continue
            foreach load [scan_loads $out] { lappend loads [list [lindex $load 0] $iterm [lindex $load 2]] }
        } else {
            lappend loads [list iterm $iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] { lappend loads [list bterm $bterm $bterm] }
    return $loads
}

set reordered 0
for {set k 0} {$k < 8} {incr k} {
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set head ""
    set flops {}
    set tail_entry ""
    while {1} {
        set next {}
        foreach load [scan_loads $net] {
            lassign $load kind entry term
            if {$kind eq "bterm"} {
                if {[$term getName] eq "scan_out\[$k\]"} { lappend next $load }
            } elseif {[[$term getMTerm] getName] eq "SI"} {
                lappend next $load
            }
        }
        if {[llength $next] != 1} { error "scan order: chain $k breaks after [llength $flops] flops" }
        lassign [lindex $next 0] kind entry term
        if {$kind eq "bterm"} {
            set tail_entry $term
            break
        }
        if {$head eq ""} { set head [$term getNet] }
        lappend flops [$term getInst]
        set net [[[$term getInst] findITerm QN] getNet]
    }

    # Leaves in depth-first order of the clock tree, so that a link between leaves mostly joins two
    # siblings and the timer credits their common clock path. Below each tree cell its branches run from
    # the latest mean arrival to the earliest, so a link that leaves a branch goes to an earlier clock.
    set groups [dict create]
    foreach flop $flops {
        dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set ::scan_mean [dict create]
    set leaves {}
    dict for {leaf members} $groups {
        set arrival [leaf_arrival [lindex $members 0]]
        set path [clock_path [[lindex $members 0] findITerm CLK]]
        foreach node $path {
            dict lappend ::scan_mean $node $arrival
        }
        lappend leaves [list $leaf $path $arrival]
    }
    dict for {node arrivals} $::scan_mean {
        dict set ::scan_mean $node [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
    set leaves [lsort -command tree_order $leaves]
    set order {}
    set crossings 0
    set previous ""
    foreach leaf $leaves {
        lassign $leaf name path arrival
        if {$previous ne "" && [lindex $previous end] ne [lindex $path end-1] && [lindex $previous end-1] ne [lindex $path end-1]} {
            incr crossings
        }
        set previous $path
        set members [lmap flop [dict get $groups $name] { list $flop [tcl::mathop::+ {*}[$flop getLocation]] }]
        foreach member [lsort -integer -index 1 $members] { lappend order [lindex $member 0] }
    }
    set last [expr {[llength $order] - 1}]
    set keep $last
    while {$keep >= 0 && [string match *u_rst_sync* [[lindex $order $keep] getName]]} { incr keep -1 }
    if {$keep != $last} {
        set moved [lindex $order $last]
        lset order $last [lindex $order $keep]
        lset order $keep $moved
    }

    # The synchronizer's second stage follows its first stage, which feeds nothing else.
    set q [lsearch -glob [lmap flop $order { $flop getName }] *u_rst_sync.q*]
    if {$q >= 0} {
        set second [lindex $order $q]
        set order [lreplace $order $q $q]
        set meta [lsearch -glob [lmap flop $order { $flop getName }] *u_rst_sync.meta*]
        if {$meta < 0} { error "scan reorder: the synchronizer's stages stand in different chains" }
        set order [linsert $order [expr {$meta + 1}] $second]
    }

    # Rewire, then drop buffers left with no load.
    set orphans {}
    foreach flop $order {
        set scan_pin [$flop findITerm SI]
        set old [$scan_pin getNet]
        $scan_pin disconnect
        if {$old ne $head} { lappend orphans $old }
    }
    set net $head
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
    }
    # The port moves, never a buffer in front of it: repair may have buffered the old last flop's
    # output for its logic loads too, and moving that buffer would take them along.
    lappend orphans [$tail_entry getNet]
    $tail_entry disconnect
    $tail_entry connect $net
    set orphans [lsort -unique $orphans]
    while {[llength $orphans]} {
        set old [lindex $orphans 0]
        set orphans [lrange $orphans 1 end]
        if {[llength [$old getBTerms]] || [llength [$old getITerms]] != 1} continue
        set driver [[lindex [$old getITerms] 0] getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} continue
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
        if {$input ne "NULL"} { lappend orphans $input }
    }
    incr reordered [llength $order]
    puts "Scan chain $k: [llength $order] flops on [dict size $groups] clock leaves, $crossings links between leaves of different parents"

    # Every output port needs a buffer of its own, and the last flop's output also feeds logic.
    set port_net [[$block findBTerm "scan_out\[$k\]"] getNet]
    set port_driver [driver_of $port_net]
    if {[llength [$port_net getITerms]] != 1 || $port_driver eq ""
        || ![string match BUF* [[[$port_driver getInst] getMaster] getName]]} {
        set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_ports "scan_out\[$k\]"] \
            -buffer_name scan_out_buffer_$k -net_name scan_out_$k]
        set_dont_touch $buffer
    }
}
puts "Scan order: $reordered flops reordered"
