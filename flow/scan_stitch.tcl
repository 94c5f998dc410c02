# SCAN STITCHING
# The spare cells are put in first (flow/spares.tcl), so that their flops join the chains.
# Eight chains of equal length (within one flop), from scan_in[k] to scan_out[k] on the south edge.
# The flops are split into eight strips by x. A chain climbs the west half of its strip and comes back
# down the east half, so both of its ends lie near the south pins. No chain ends on a synchronizer's
# first stage, whose output must reach nothing but the second stage.
source [file join [file dirname [info script]] spares.tcl]

set block [ord::get_db_block]
set chain_count 8

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set total [llength $flops]
if {$total < $chain_count} { error "scan stitch: only $total scan flops" }
set flops [lsort -integer -index 1 $flops]

proc output_net {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]_QN"]
        $iterm connect $net
    }
    return $net
}

# Moves every load of the tie cell that holds a scan_out port low onto the chain's last net.
proc take_over {block port net} {
    set old [[$block findBTerm $port] getNet]
    if {$old eq "NULL"} {
        [$block findBTerm $port] connect $net
        return
    }
    set driver ""
    while {1} {
        set driver ""
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [string match TIELO* [[$driver getMaster] getName]]} break
        # A port buffer stands between the port and the tie cell: follow its input.
        set old [[$driver findITerm A] getNet]
    }
    if {$driver eq ""} { error "scan stitch: $port is driven by neither a tie cell nor a buffer" }
    foreach iterm [$old getITerms] {
        if {[$iterm getInst] eq $driver} continue
        $iterm disconnect
        $iterm connect $net
    }
    foreach bterm [$old getBTerms] {
        $bterm disconnect
        $bterm connect $net
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
}

# CHAINS BY POSITION
set chains {}
set start 0
for {set k 0} {$k < $chain_count} {incr k} {
    set length [expr {$total / $chain_count + ($k < $total % $chain_count ? 1 : 0)}]
    set strip [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    set half [expr {$length / 2}]
    set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    lappend chains [lmap flop [concat $up $down] { lindex $flop 0 }]
}

# SYNCHRONIZER STAGES
# The first stage's output may reach nothing but the second stage, so the second stage follows it in
# its chain, and neither stage ends a chain: the pair takes the places of two other flops of the chain,
# at the first stage's place or, where that lies in the last two, just before the last flop. Every chain
# keeps its length.
proc find_flop {chains pattern} {
    for {set k 0} {$k < [llength $chains]} {incr k} {
        set index [lsearch -glob [lmap inst [lindex $chains $k] { $inst getName }] $pattern]
        if {$index >= 0} { return [list $k $index] }
    }
    error "scan stitch: no flop matches $pattern"
}

lassign [find_flop $chains *u_rst_sync.meta*] k_meta i_meta
lassign [find_flop $chains *u_rst_sync.q*] k_q i_q
set meta [lindex $chains $k_meta $i_meta]
set second [lindex $chains $k_q $i_q]
# Take the second stage out, fill its place from the first stage's chain, then put the pair back.
set chain [lindex $chains $k_meta]
set chain [lreplace $chain $i_meta $i_meta]
if {$k_q == $k_meta} {
    set chain [lreplace $chain [lsearch -exact $chain $second] [lsearch -exact $chain $second]]
} else {
    set other [lindex $chains $k_q]
    lset other $i_q [lindex $chain end]
    lset chains $k_q $other
    set chain [lrange $chain 0 end-1]
}
set at [expr {min($i_meta, [llength $chain] - 1)}]
set chain [linsert $chain $at $meta $second]
if {[string match *u_rst_sync* [[lindex $chain end] getName]]} { error "scan stitch: a chain ends on the synchronizer" }
lset chains $k_meta $chain

# STITCHING
for {set k 0} {$k < $chain_count} {incr k} {
    set chain [lindex $chains $k]
    set bterm [$block findBTerm "scan_in\[$k\]"]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$k"]
        $bterm connect $net
    }
    foreach flop $chain {
        [$flop findITerm SI] connect $net
        set net [output_net $block [$flop findITerm QN]]
    }
    take_over $block "scan_out\[$k\]" $net
    puts "Scan chain $k: [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}
