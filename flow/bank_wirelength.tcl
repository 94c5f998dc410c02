# DESIGN
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(PLACE_ODB)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# BANKS BY QUERY
source [file join [file dirname [info script]] banks.tcl]
set bank_count [dict size [bank_macros $block "bank wirelength"]]

# HALF-PERIMETER LENGTH
# Scan inputs are left out of every net's box, because the chains are stitched by position after global
# placement and their links would otherwise hide in the functional nets. The chains are summed apart.
proc hpwl {net {with_scan 0}} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {!$with_scan && [[$iterm getMTerm] getName] eq "SI"} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} { return 0 }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}
}

proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG)} [$master getName]]}
}

# NET CLASSES
set class [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set kind signal
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin in {CLK clk}} { set kind clock; break }
        if {$pin eq "SE"} { set kind scan_en }
    }
    dict set class [$net getName] $kind
}

# BANK HOPS
# A read hop is followed forward from the bank's output registers through at most one logic cell, an input
# hop backward from its input registers and clock gate in the same way.
proc follow {iterm direction depth} {
    set found {}
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict get $::class [$net getName]] ne "signal"} { return $found }
    lappend found $net
    if {$depth == 0} { return $found }
    foreach next [$net getITerms] {
        set inst [$next getInst]
        if {[is_register $inst]} continue
        set io [$next getIoType]
        if {$direction eq "forward" && $io ne "INPUT"} continue
        if {$direction eq "backward" && $io ne "OUTPUT"} continue
        foreach other [$inst getITerms] {
            if {[[$other getMTerm] getSigType] in {POWER GROUND}} continue
            set other_io [$other getIoType]
            if {($direction eq "forward" && $other_io eq "OUTPUT") || ($direction eq "backward" && $other_io eq "INPUT")} {
                lappend found {*}[follow $other $direction [expr {$depth - 1}]]
            }
        }
    }
    return $found
}

set read_nets [dict create]
set input_nets [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^g_bank\\?\[(\d+)\\?\]\.u_bank\.(.*)$} [$inst getName] -> bank local]} continue
    if {![is_register $inst] || [[$inst getMaster] isBlock]} continue
    set output_side [regexp {^(rdata|rdest|rvalid)\[?} $local]
    foreach iterm [$inst getITerms] {
        set io [$iterm getIoType]
        set pin [[$iterm getMTerm] getName]
        if {$output_side && $io eq "OUTPUT"} {
            foreach net [follow $iterm forward 1] { dict set read_nets [$net getName] $bank }
        }
        if {!$output_side && $io eq "INPUT" && $pin in {D ENA}} {
            foreach net [follow $iterm backward 1] { dict set input_nets [$net getName] $bank }
        }
    }
}

# SUMS
set total [dict create signal 0 clock 0 scan_en 0 chains 0 rdissue 0 xbar 0]
set per_bank [dict create]
for {set bank 0} {$bank < $bank_count} {incr bank} {
    dict set per_bank $bank read 0
    dict set per_bank $bank input 0
}
set bank_read 0
set bank_input 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $class $name]} continue
    set kind [dict get $class $name]
    set length [hpwl $net]
    dict incr total $kind $length
    if {$kind ne "signal"} continue
    dict incr total chains [expr {[hpwl $net 1] - $length}]
    foreach unit {u_rdissue u_xbar} {
        foreach iterm [$net getITerms] {
            if {[string match $unit.* [[$iterm getInst] getName]]} {
                dict incr total [string range $unit 2 end] $length
                break
            }
        }
    }
    if {[dict exists $read_nets $name]} {
        set bank [dict get $read_nets $name]
        dict set per_bank $bank read [expr {[dict get $per_bank $bank read] + $length}]
        incr bank_read $length
    } elseif {[dict exists $input_nets $name]} {
        set bank [dict get $input_nets $name]
        dict set per_bank $bank input [expr {[dict get $per_bank $bank input] + $length}]
        incr bank_input $length
    }
}

# DISTANCE TO THE CROSSBAR
# Manhattan, from the mean position of the crossbar's cells to that of each bank macro's signal pins
set xbar_x 0.0
set xbar_y 0.0
set xbar_cells 0
foreach inst [$block getInsts] {
    if {![string match u_xbar.* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set xbar_x [expr {$xbar_x + $x}]
    set xbar_y [expr {$xbar_y + $y}]
    incr xbar_cells
}
set xbar_x [expr {$xbar_x / $xbar_cells}]
set xbar_y [expr {$xbar_y / $xbar_cells}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {^g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} continue
    set pin_x 0.0
    set pin_y 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        set pin_x [expr {$pin_x + $x}]
        set pin_y [expr {$pin_y + $y}]
        incr pins
    }
    dict set per_bank $bank distance [expr {(abs($pin_x / $pins - $xbar_x) + abs($pin_y / $pins - $xbar_y)) / $dbu}]
    lassign [$inst getLocation] x y
    dict set per_bank $bank place [format "%.2f %.2f %s" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
}

# TIMING
read_sdc $::env(PLACE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

file mkdir [file dirname $::env(REPORT)]
set stream [open $::env(REPORT) w]
proc um {length} { format %.0f [expr {double($length) / $::dbu}] }
puts $stream [format "%-34s %10s" "nets" "HPWL (um)"]
foreach {kind label} {signal "signal, without scan inputs" clock "clock" scan_en "scan enable" chains "scan chain links" \
        rdissue "signal, touching read issue" xbar "signal, touching crossbar"} {
    puts $stream [format "%-34s %10s" $label [um [dict get $total $kind]]]
}
puts $stream [format "%-34s %10s" "bank read hops, $bank_count banks" [um $bank_read]]
puts $stream [format "%-34s %10s" "bank input hops, $bank_count banks" [um $bank_input]]
puts $stream ""
puts $stream [format "crossbar centre (um)  %.1f %.1f" [expr {$xbar_x / $dbu}] [expr {$xbar_y / $dbu}]]
puts $stream [format "%-6s %14s %12s %12s %10s   %s" bank "distance (um)" "read (um)" "input (um)" "read nets" "origin (um), orientation"]
for {set bank 0} {$bank < $bank_count} {incr bank} {
    set count [llength [lsearch -all [dict values $read_nets] $bank]]
    puts $stream [format "%-6d %14.1f %12s %12s %10d   %s" $bank [dict get $per_bank $bank distance] [um [dict get $per_bank $bank read]] \
        [um [dict get $per_bank $bank input]] $count [dict get $per_bank $bank place]]
}
puts $stream ""
puts $stream [format "setup WNS (ps)  %.1f" [sta::worst_slack -max]]
puts $stream [format "setup TNS (ps)  %.1f" [sta::total_negative_slack -max]]

# Before the scan_en tree is built, its single driver to every SE pin (the spare flops' too) sets the worst
# slack at global placement. With scan_en held at 0, as in the func mode, the functional paths show.
set_case_analysis 0 [get_ports scan_en]
puts $stream [format "setup WNS, scan_en at 0 (ps)  %.1f" [sta::worst_slack -max]]
puts $stream [format "setup TNS, scan_en at 0 (ps)  %.1f" [sta::total_negative_slack -max]]
close $stream
