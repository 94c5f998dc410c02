# METAL-ONLY CHANGE
# Applies a patch bound to free spare cells (eco/spare_patch.py) to a copy of a routed database. No cell
# is added, removed, resized or moved, fill included: a taken spare keeps its place and master, its
# inputs leave the cluster's tie net for the new logic, and only the nets whose pins changed are routed
# again.
set started [clock seconds]
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco2_start.odb eco2_start.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] final_rc.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

set block [ord::get_db_block]
set output $::env(RESULTS_DIR)/5_3_fillcell.odb
set failed $::env(RESULTS_DIR)/5_3_fillcell-failed.odb
set report $::env(REPORTS_DIR)/5_3_eco2.rpt
file delete -force $output $failed $report

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco2: no instance $name in the layout" }
    return $inst
}

# START STATE
proc cell_state {block} {
    set state [dict create]
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}
set start_cells [cell_state $block]

global_route -start_incremental

# NETLIST EDITS
# The bound patch calls these. A reference names a net by the pin that drives it, by a port or by a new
# net's name. A taken spare and its tie net lose dont_touch for the edit and get it back after.
set touched [dict create]
set taken {}
set held_nets [dict create]

proc resolve {reference} {
    set block [ord::get_db_block]
    switch [lindex $reference 0] {
        net { set net [$block findNet [lindex $reference 1]] }
        port {
            set bterm [$block findBTerm [lindex $reference 1]]
            if {$bterm eq "NULL"} { error "eco2: no port [lindex $reference 1]" }
            set net [$bterm getNet]
        }
        pin {
            set iterm [[find_inst [lindex $reference 1]] findITerm [lindex $reference 2]]
            if {$iterm eq "NULL"} { error "eco2: no pin [lindex $reference 2] on [lindex $reference 1]" }
            set net [$iterm getNet]
        }
        default { error "eco2: unknown reference $reference" }
    }
    if {$net eq "NULL"} { error "eco2: $reference reaches no net" }
    return $net
}

proc eco_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} { error "eco2: net $name exists already" }
    odb::dbNet_create [ord::get_db_block] $name
    dict set ::touched $name 1
}

proc eco_take {name} {
    if {![string match spare_* $name]} { error "eco2: $name is not a spare cell" }
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { error "eco2: spare $name is not free" }
    }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            dict set ::held_nets [$net getName] 1
        }
    }
    lappend ::taken $name
}

proc eco_connect {inst_name pin reference} {
    set inst [find_inst $inst_name]
    if {[$inst isDoNotTouch]} { error "eco2: $inst_name is dont_touch and was not taken" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco2: no pin $pin on $inst_name" }
    set net [resolve $reference]
    # Port nets are dont_touch for the repairs; a new load joins them all the same.
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        dict set ::held_nets [$net getName] 1
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] 1
}

source $::env(SDP_ECO_EDITS)
foreach name $taken { [find_inst $name] setDoNotTouch 1 }
foreach name [dict keys $held_nets] { [$block findNet $name] setDoNotTouch 1 }

# NO CELL CHANGED
set moved {}
dict for {name state} [cell_state $block] {
    if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne $state} { lappend moved $name }
}
if {[llength $moved] || [dict size $start_cells] != [llength [$block getInsts]]} {
    write_db $failed
    error "eco2: cells were added, moved or changed, such as [lrange $moved 0 4]"
}

lassign [eco_route $touched 5_3_eco2 $failed 0] rerouted violations antennas
write_db $output

# REPORT
set masters [dict create]
foreach name $taken { dict incr masters [[[find_inst $name] getMaster] getName] }
set channel [open $report w]
puts $channel [format "eco2: %d spares taken, 0 cells added or moved, %d nets rerouted, %d router violations, %d antenna violations, %d s" \
    [llength $taken] $rerouted $violations $antennas [expr {[clock seconds] - $started}]]
puts $channel ""
dict for {master count} $masters { puts $channel [format "Taken %-32s %d" $master $count] }
puts $channel ""
foreach name [lsort [dict keys $touched]] { puts $channel "Rerouted $name" }
close $channel
puts [exec head -1 $report]
