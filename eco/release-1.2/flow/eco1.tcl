# FUNCTIONAL ECO
# Applies the netlist patch of a changed RTL to a copy of a routed database. New cells go into free
# sites next to the cells they connect to, and every cell of the start keeps its place. New registers
# are scan flops that join the clock at the nearest leaf of their own clock and the chain of the
# nearest flop. Only the nets whose pins changed are routed again.
set started [clock seconds]
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_start.odb eco1_start.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] final_rc.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set output $::env(RESULTS_DIR)/5_3_fillcell.odb
set failed $::env(RESULTS_DIR)/5_3_fillcell-failed.odb
set report $::env(REPORTS_DIR)/5_3_eco1.rpt
file delete -force $output $failed $report

proc dbu {microns} { return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}] }
proc microns {dbu} { return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco1: no instance $name in the layout" }
    return $inst
}

# START STATE
# Places and masters of every start cell but fill and decap, to show afterwards that none moved.
set start_cells [dict create]
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} continue
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# NETLIST EDITS
# The patch calls these procedures. A reference names a net by the pin that drives it, by a port or
# by a new net's name.
set added {}
set removed {}
set touched [dict create]
set new_registers {}

proc resolve {reference} {
    set block [ord::get_db_block]
    switch [lindex $reference 0] {
        net {
            set net [$block findNet [lindex $reference 1]]
        }
        port {
            set bterm [$block findBTerm [lindex $reference 1]]
            if {$bterm eq "NULL"} { error "eco1: no port [lindex $reference 1]" }
            set net [$bterm getNet]
        }
        pin {
            set iterm [[find_inst [lindex $reference 1]] findITerm [lindex $reference 2]]
            if {$iterm eq "NULL"} { error "eco1: no pin [lindex $reference 2] on [lindex $reference 1]" }
            set net [$iterm getNet]
        }
        default { error "eco1: unknown reference $reference" }
    }
    if {$net eq "NULL"} { error "eco1: $reference reaches no net" }
    return $net
}

proc eco_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
    dict set ::touched $name 1
}

proc eco_cell {name master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "eco1: no master $master_name" }
    odb::dbInst_create [ord::get_db_block] $master $name
    lappend ::added $name
    if {[$master isSequential]} { lappend ::new_registers $name }
}

proc eco_connect {inst_name pin reference} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco1: no pin $pin on $inst_name" }
    set net [resolve $reference]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] 1
}

set clock_requests {}
proc eco_clock {inst_name pin reference} { lappend ::clock_requests [list $inst_name $pin $reference] }

set scan_requests {}
proc eco_scan {inst_name} { lappend ::scan_requests $inst_name }

proc eco_remove {inst_name} {
    set inst [find_inst $inst_name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set ::touched [$net getName] 1 }
    }
    lappend ::removed "$inst_name [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
}

source $::env(SDP_ECO_PATCH)

# PLACES
# Each new cell starts at the mean of the placed cells on its nets, nets of more than 16 pins aside,
# with a few rounds for cells that connect only to other new cells. The placer then legalizes the new
# cells alone, with every start cell locked.
proc neighbours {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getITerms]] > 16} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || ![$cell isPlaced]} continue
            lappend points [$cell getLocation]
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                set box [$pin getBBox]
                lappend points [list [$box xMin] [$box yMin]]
            }
        }
    }
    return $points
}

set die [$block getCoreArea]
for {set round 0} {$round < 4} {incr round} {
    foreach name $added {
        set inst [find_inst $name]
        set points [neighbours $inst]
        if {![llength $points]} continue
        set x 0
        set y 0
        foreach point $points {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
        $inst setPlacementStatus PLACED
    }
}
foreach name $added {
    if {![[find_inst $name] isPlaced]} { error "eco1: $name has no placed neighbour" }
}

# CLOCK AND SCAN
# A new register joins a chain just ahead of a scan flop, so that the eight chains stay equal within
# one flop: each goes into a chain that is shortest at its turn, and of the orders in which the new
# registers take their turns the one with the shortest scan links in all wins. It takes the clock leaf
# of that flop where both have the same clock root and stand within 20 um, else the leaf of the
# nearest flop of its own root, and that flop's scan enable. The chains follow the
# placement, so a link can cross the block; shift runs at 10 ns and the post-route ECO stage repairs
# the link's hold. Synchronizer stages and their successors are left alone, so no chain gains or loses
# an end on one. Only buffers stand in the clock tree, and buffers and inverters that repair added
# stand in the chains.
proc leaf_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} { lappend sinks {*}[leaf_sinks $out] }
        } elseif {[string match SDFH* $master]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc chain_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} { lappend loads {*}[chain_loads $out] }
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
            lappend loads $inst
        }
    }
    return $loads
}

set chain_of [dict create]
set chain_length {}
for {set k 0} {$k < 8} {incr k} {
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set length 0
    while {1} {
        set next [chain_loads $net]
        if {![llength $next]} break
        if {[llength $next] != 1} { error "eco1: chain $k forks after $length flops" }
        set flop [lindex $next 0]
        dict set chain_of [$flop getName] $k
        incr length
        set net [[$flop findITerm QN] getNet]
        if {$length > 100000} { error "eco1: chain $k does not end" }
    }
    lappend chain_length $length
}
set lengths_before $chain_length

set roots [dict create]
foreach request $clock_requests {
    lassign $request name pin reference
    dict set roots $name [list $pin $reference]
}
if {[lsort $scan_requests] ne [lsort [dict keys $roots]]} { error "eco1: every new register needs a clock and a chain" }

# A flop of another clock root counts as this much further away, so that a link stays on one leaf
# where a flop of the same root is near.
set other_root_penalty [dbu 20.0]

proc nearest {inst candidates {same {}} {penalty 0}} {
    lassign [$inst getLocation] x y
    set best ""
    set best_cost 0
    set best_distance 0
    foreach other $candidates {
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        set cost [expr {[dict exists $same [$other getName]] ? $distance : $distance + $penalty}]
        if {$best eq "" || $cost < $best_cost} {
            set best $other
            set best_cost $cost
            set best_distance $distance
        }
    }
    return [list $best $best_distance $best_cost]
}

set same_root [dict create]
foreach name $scan_requests {
    lassign [dict get $roots $name] pin reference
    set sinks [dict create]
    foreach sink [leaf_sinks [resolve $reference]] { dict set sinks [[$sink getInst] getName] 1 }
    dict set same_root $name $sinks
}

set chain_flops {}
dict for {flop_name k} $chain_of {
    if {[string match *sync* $flop_name]} continue
    set flop [find_inst $flop_name]
    set driver [[[$flop findITerm SI] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match *sync* [[$driver getInst] getName]]} continue
    lappend chain_flops [list $flop $k]
}

proc permutations {items} {
    if {[llength $items] <= 1} { return [list $items] }
    set result {}
    foreach item $items {
        set rest [lsearch -all -inline -not -exact $items $item]
        foreach tail [permutations $rest] { lappend result [concat [list $item] $tail] }
    }
    return $result
}

set best_plan ""
foreach order [permutations $scan_requests] {
    set lengths $chain_length
    set plan {}
    set total 0
    foreach name $order {
        set shortest [tcl::mathfunc::min {*}$lengths]
        set candidates {}
        foreach entry $chain_flops {
            lassign $entry flop k
            if {[lindex $lengths $k] == $shortest} { lappend candidates $flop }
        }
        lassign [nearest [find_inst $name] $candidates [dict get $same_root $name] $other_root_penalty] next distance cost
        if {$next eq ""} { error "eco1: no scan flop on a shortest chain for $name" }
        set k [dict get $chain_of [$next getName]]
        lset lengths $k [expr {[lindex $lengths $k] + 1}]
        lappend plan [list $name $next $k $distance]
        set total [expr {$total + $cost}]
    }
    if {$best_plan eq "" || $total < $best_total} {
        set best_plan $plan
        set best_total $total
    }
}

# A link longer than this gets a buffer at each end, so that the long wire hangs on neither the
# previous flop's output nor the new register's, which also drive logic. Without them a 174 um link
# broke the 320 ps slew limit at SS on both nets.
set scan_buffer_distance 30.0
set scan_buffers 0
proc scan_buffer {net location} {
    global added scan_buffers
    set name "eco1_scan_buffer$scan_buffers"
    incr scan_buffers
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    lappend added $name
    set out [odb::dbNet_create [ord::get_db_block] "${name}_out"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    return $out
}

set clock_joins {}
set scan_joins {}
foreach step $best_plan {
    lassign $step name next k distance
    lassign [dict get $roots $name] pin reference
    set inst [find_inst $name]
    if {[dict exists [dict get $same_root $name] [$next getName]] && $distance <= $other_root_penalty} {
        set neighbour $next
    } else {
        set sinks {}
        foreach sink [leaf_sinks [resolve $reference]] { lappend sinks [$sink getInst] }
        lassign [nearest $inst $sinks] neighbour
        if {$neighbour eq ""} { error "eco1: no clock sink under $reference for $name" }
    }
    set clock [[$neighbour findITerm CLK] getNet]
    set se [[$neighbour findITerm SE] getNet]
    set si [[$next findITerm SI] getNet]
    set qn [[$inst findITerm QN] getNet]
    [$inst findITerm $pin] connect $clock
    [$inst findITerm SE] connect $se
    [$next findITerm SI] disconnect
    if {[microns $distance] > $scan_buffer_distance} {
        set in [scan_buffer $si [[[$si getFirstOutput] getInst] getLocation]]
        [$inst findITerm SI] connect $in
        set out [scan_buffer $qn [$inst getLocation]]
        [$next findITerm SI] connect $out
        foreach net [list $in $out] { dict set touched [$net getName] 1 }
    } else {
        [$inst findITerm SI] connect $si
        [$next findITerm SI] connect $qn
    }
    foreach net [list $clock $si $se $qn] { dict set touched [$net getName] 1 }
    lset chain_length $k [expr {[lindex $chain_length $k] + 1}]
    lappend clock_joins [format "%s %s on %s, the leaf of %s" $name $pin [$clock getName] [$neighbour getName]]
    lappend scan_joins [format "%s into chain %d ahead of %s (%.1f um)" $name $k [$next getName] [microns $distance]]
}
if {[tcl::mathfunc::max {*}$chain_length] - [tcl::mathfunc::min {*}$chain_length] > 1} {
    error "eco1: the chains end at lengths $chain_length, more than one flop apart"
}
lappend scan_joins "chain lengths $lengths_before -> $chain_length"

# LEGALIZATION
# Every start cell is locked while the placer moves the new cells into free sites.
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added [$inst getName]] >= 0} continue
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

# NO START CELL MOVED
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    write_db $failed
    error "eco1: [llength $moved] start cells moved or changed, such as [lrange $moved 0 4]"
}

# INCREMENTAL ROUTE
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
global_connect
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_eco1_route_drc.rpt -verbose 1]
foreach {variable option} {OR_SEED -or_seed VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer \
    VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
    append_env_var route_args $variable $option 1
}
detailed_route {*}$route_args
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_3_eco1_antennas.log]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ROUTER CHECK
set drc_report $::env(REPORTS_DIR)/5_3_eco1_drc.rpt
drt::check_drc -output_file $drc_report
set channel [open $drc_report]
set drc_text [read $channel]
close $channel
set violations [regexp -all -line {^violation type:} $drc_text]
if {$violations || [string trim $drc_text] ne ""} {
    write_db $failed
    error "eco1: the router reports $violations violations after the ECO, see $drc_report"
}
if {![design_is_routed]} {
    write_db $failed
    error "eco1: nets are left unrouted after the ECO"
}
write_db $output

# REPORT
set masters [dict create]
foreach name $added { dict incr masters [[[find_inst $name] getMaster] getName] }
set channel [open $report w]
puts $channel [format "eco1: %d cells added, %d removed, 0 start cells moved, %d nets rerouted, %d router violations, %d antenna violations, %d s" \
    [llength $added] [llength $removed] $rerouted $violations $antennas [expr {[clock seconds] - $started}]]
puts $channel ""
dict for {master count} $masters { puts $channel [format "Added %-32s %d" $master $count] }
foreach entry $removed { puts $channel "Removed $entry" }
foreach line $clock_joins { puts $channel "Clock $line" }
foreach line $scan_joins { puts $channel "Scan $line" }
puts $channel ""
foreach name $added {
    set inst [find_inst $name]
    lassign [$inst getLocation] x y
    puts $channel [format "Cell %-36s %-26s %8.3f %8.3f" $name [[$inst getMaster] getName] [microns $x] [microns $y]]
}
close $channel
puts [exec head -1 $report]
