# SCAN ORDER BY CLOCK LEAF
# With the tree built, each chain is reordered so that the flops of one leaf net follow each other. A
# shift between them then sees no clock skew and no derate apart from the leaf, which spares most of the
# hold buffers that scan would need. Every chain keeps its own flops, so lengths stay as stitched, and no
# chain ends on a synchronizer's first stage.
set block [ord::get_db_block]

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return ""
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
            set tail_entry $entry
            break
        }
        if {$head eq ""} { set head [$term getNet] }
        lappend flops [$term getInst]
        set net [[[$term getInst] findITerm QN] getNet]
    }

    # Leaves in order of first appearance, flops in chain order within each.
    set groups [dict create]
    foreach flop $flops {
        dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set order {}
    dict for {leaf members} $groups { lappend order {*}$members }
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
    puts "Scan chain $k: [llength $order] flops on [dict size $groups] clock leaves"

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
