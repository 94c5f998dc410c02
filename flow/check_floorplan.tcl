set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}

read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set misses 0

proc judge {name ok detail} {
    upvar #0 misses misses
    if {$ok} {
        puts "pass  $name: $detail"
    } else {
        puts "MISS  $name: $detail"
        incr misses
    }
}

proc um {value} {
    upvar #0 dbu dbu
    expr {double($value) / $dbu}
}

set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# OUTLINE AND UTILIZATION
judge "square die" [expr {[$die dx] == [$die dy]}] "[um [$die dx]] x [um [$die dy]] um"
# A DEF carries no core box: it is taken as the extent of the rows and macros.
set used 0.0
set extent [list [$die xMax] [$die yMax] 0 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
foreach box [concat [lmap row [$block getRows] { $row getBBox }] [lmap macro $macros { $macro getBBox }]] {
    lassign $extent x1 y1 x2 y2
    set extent [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
}
lassign $extent core_lx core_ly core_ux core_uy
set utilization [expr {100 * $used / (double($core_ux - $core_lx) * ($core_uy - $core_ly))}]
judge "utilization" [expr {$utilization >= 50 && $utilization <= 60}] \
    [format "%.1f%% of the core with macros, taps and repair buffers (52%% at the start)" $utilization]

# MACROS
# The banks are counted by query, and the count must be that of the product when make gives it.
set bank_insts {}
set unnamed {}
foreach macro $macros {
    if {[[$macro getMaster] getName] ne "fakeram_256x64"} continue
    if {[regexp {^g_bank\\?\[(\d+)\\?\]\.} [$macro getName] -> index] && ![dict exists $bank_insts $index]} {
        dict set bank_insts $index $macro
    } else {
        lappend unnamed [$macro getName]
    }
}
set bank_count [dict size $bank_insts]
set numbered [expr {$bank_count && [lindex [lsort -integer [dict keys $bank_insts]] end] == $bank_count - 1 && ![llength $unnamed]}]
set wanted [expr {[info exists ::env(SDP_NUM_BANKS)] ? $::env(SDP_NUM_BANKS) : $bank_count}]
set detail [expr {$numbered ? "$bank_count banks, g_bank 0 to [expr {$bank_count - 1}]" : "$bank_count banks, g_bank [lsort -integer [dict keys $bank_insts]]"}]
if {[llength $unnamed]} { append detail ", without an index of their own: $unnamed" }
append detail [expr {[info exists ::env(SDP_NUM_BANKS)] ? ", SDP_NUM_BANKS $wanted" : ", SDP_NUM_BANKS not set"}]
judge "bank count" [expr {$numbered && $bank_count == $wanted}] $detail
set expected [list fakeram_256x64 $wanted fakeram7_128x64 8 fakeregfile_64x64 1]
set found {}
foreach macro $macros { dict incr found [[$macro getMaster] getName] }
judge "macro count" [expr {[lsort -stride 2 $found] eq [lsort -stride 2 $expected]}] $found
set turned {}
foreach macro $macros {
    if {[$macro getOrient] ni {R0 MY}} { lappend turned "[$macro getName] [$macro getOrient]" }
}
judge "macros upright" [expr {![llength $turned]}] [expr {[llength $turned] ? $turned : "all R0 or MY"}]

# The manufacturing grid of the kit is 1 nm.
set illegal {}
foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend illegal "$name outside the die"
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend illegal "$name [$macro getPlacementStatus]"
    }
    if {[$box xMin] % ($dbu / 1000) || [$box yMin] % ($dbu / 1000)} {
        lappend illegal "$name off the grid"
    }
    foreach other $macros {
        if {$other eq $macro || [string compare [$other getName] $name] < 0} { continue }
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend illegal "$name overlaps [$other getName]"
        }
    }
}
judge "macros legal" [expr {![llength $illegal]}] [expr {[llength $illegal] ? [lrange $illegal 0 4] : "inside the die, fixed, on the grid, no overlap"}]

# BANK RING
# Banks 0-3 form the west column, flush with the core edge with pins east, and the four banks after the
# north row the east column, 19 um west of the frame buffers with pins west. Both run north to south, level
# with each other and centred. The rest form a north and a south row of two or three banks each, flush with
# the core edge and numbered west to east: a pair whose pins face across a channel of 18.5 to 24 um, and a
# third back to back with the pair's east bank. Each row keeps a 14 um row of cells from either column.
# The tolerance covers the 48 nm grid that macro placement snaps the banks' y to.
set tolerance [expr {round(0.05 * $dbu)}]
set halo_pair [expr {round(4.0 * $dbu)}]
set row_boxes [lmap row [$block getRows] { $row getBBox }]
set row_bottom [tcl::mathfunc::min {*}[lmap box $row_boxes { $box yMin }]]
set row_top [tcl::mathfunc::max {*}[lmap box $row_boxes { $box yMax }]]
set row_banks [expr {($bank_count - 8) / 2}]
proc bank {index} {
    set box [[dict get $::bank_insts $index] getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[dict get $::bank_insts $index] getOrient]
}
proc off {value target} {
    upvar #0 tolerance tolerance
    expr {abs($value - $target) > $tolerance}
}

if {$bank_count % 2 || $row_banks ni {2 3} || !$numbered} {
    judge "bank ring" 0 "no ring for $bank_count banks"
} else {
    set first_east [expr {4 + $row_banks}]
    set first_south [expr {8 + $row_banks}]
    set buffer_left [tcl::mathfunc::min {*}[lmap macro $macros {
        expr {[[$macro getMaster] getName] eq "fakeram7_128x64" ? [[$macro getBBox] xMin] : [$die xMax]}
    }]]

    set faults {}
    for {set row 0} {$row < 4} {incr row} {
        lassign [bank $row] x1 y1 x2 y2 orientation
        if {$orientation ne "MY"} { lappend faults "bank $row $orientation" }
        if {[off $x1 $core_lx]} { lappend faults "bank $row at x [um $x1]" }
        if {$row && [off [expr {$y2 + $halo_pair}] $above]} { lappend faults "bank $row [um [expr {$above - $y2}]] um below bank [expr {$row - 1}]" }
        set above $y1
    }
    set top [lindex [bank 0] 3]
    if {[off [expr {($top + $above) / 2}] [expr {($row_bottom + $row_top) / 2}]]} { lappend faults "column from [um $above] to [um $top] um, not centred" }
    judge "west column" [expr {![llength $faults]}] \
        [expr {[llength $faults] ? [join $faults ", "] : "banks 0-3 north to south at x [um $core_lx], MY, from [um $top] to [um $above] um"}]

    set faults {}
    set east_last [expr {$first_east + 3}]
    for {set row 0} {$row < 4} {incr row} {
        set index [expr {$first_east + $row}]
        lassign [bank $index] x1 y1 x2 y2 orientation
        if {$orientation ne "R0"} { lappend faults "bank $index $orientation" }
        if {[off [expr {$x2 + round(19.0 * $dbu)}] $buffer_left]} { lappend faults "bank $index [um [expr {$buffer_left - $x2}]] um from the frame buffers" }
        if {[off $y1 [lindex [bank $row] 1]]} { lappend faults "bank $index at y [um $y1], bank $row at [um [lindex [bank $row] 1]]" }
    }
    judge "east column" [expr {![llength $faults]}] \
        [expr {[llength $faults] ? [join $faults ", "] : "banks $first_east-$east_last north to south, R0, level with the west column, 19 um from the frame buffers"}]

    set west_edge [lindex [bank 0] 2]
    set east_edge [lindex [bank $first_east] 0]
    set orientations [lrange {MY R0 MY} 0 [expr {$row_banks - 1}]]
    foreach {side first} [list north 4 south $first_south] {
        set faults {}
        set last [expr {$first + $row_banks - 1}]
        for {set index $first} {$index <= $last} {incr index} {
            set place [expr {$index - $first}]
            lassign [bank $index] x1 y1 x2 y2 orientation
            if {$orientation ne [lindex $orientations $place]} { lappend faults "bank $index $orientation" }
            if {$side eq "north" && [off $y2 $row_top]} { lappend faults "bank $index top at [um $y2]" }
            if {$side eq "south" && [off $y1 $row_bottom]} { lappend faults "bank $index bottom at [um $y1]" }
            if {$side eq "south" && [off $x1 [lindex [bank [expr {4 + $place}]] 0]]} { lappend faults "bank $index at x [um $x1], not under bank [expr {4 + $place}]" }
            set gap [expr {$place ? $x1 - $west : $x1 - $west_edge}]
            switch $place {
                0 { set ok [expr {$gap >= round(18.0 * $dbu) - $tolerance}] }
                1 { set ok [expr {$gap >= round(18.5 * $dbu) - $tolerance && $gap <= round(24.0 * $dbu) + $tolerance}] }
                2 { set ok [expr {![off $gap $halo_pair]}] }
            }
            if {!$ok} { lappend faults "bank $index [um $gap] um east of its west neighbour" }
            set west $x2
        }
        if {$east_edge - $west < round(18.0 * $dbu) - $tolerance} { lappend faults "bank $last [um [expr {$east_edge - $west}]] um from the east column" }
        judge "$side row" [expr {![llength $faults]}] \
            [expr {[llength $faults] ? [join $faults ", "] : "banks $first-$last west to east, [join $orientations {, }], flush with the $side edge"}]
    }
}

# KEEP-OUTS
# No cell other than a tap or endcap within 2 um of a macro, no row within 2 um of one, no row under 14 um.
set halo [expr {round(2.0 * $dbu)}]
set intruders {}
foreach macro $macros {
    set box [$macro getBBox]
    set x1 [expr {[$box xMin] - $halo}]
    set y1 [expr {[$box yMin] - $halo}]
    set x2 [expr {[$box xMax] + $halo}]
    set y2 [expr {[$box yMax] + $halo}]
    foreach inst [$block getInsts] {
        if {$inst eq $macro || [[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} {
            if {![string match TAPCELL* [[$inst getMaster] getName]]} { lappend intruders "[$inst getName] by [$macro getName]" }
        }
    }
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMax] > $x1 && [$rbox xMin] < $x2 && [$rbox yMax] > $y1 && [$rbox yMin] < $y2} {
            lappend intruders "row [$row getName] by [$macro getName]"
        }
    }
}
judge "halos" [expr {![llength $intruders]}] [expr {[llength $intruders] ? [lrange $intruders 0 4] : "2 um clear around every macro"}]
set short {}
foreach row [$block getRows] {
    if {[um [[$row getBBox] dx]] < 14.0} { lappend short [$row getName] }
}
judge "row width" [expr {![llength $short]}] [expr {[llength $short] ? [lrange $short 0 4] : "every row at least 14 um"}]

# PINS
# West: ingress and credits on M6 over the west bank column. East: lane N and connection N in the N-th
# quarter, north first, on M4. South: clock, reset, test and scan on M5.
set west_low 1e9
set west_high -1e9
foreach macro $macros {
    if {[regexp {g_bank\\?\[([0-3])\\?\]} [$macro getName]]} {
        set west_low [expr {min($west_low, [[$macro getBBox] yMin])}]
        set west_high [expr {max($west_high, [[$macro getBBox] yMax])}]
    }
}
set quarter [expr {($core_uy - $core_ly) / 4.0}]
set wrong {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[string match s_axis_* $name] || [string match crd_* $name]} {
        set ok [expr {$x < $core_lx && $layer eq "M6" && $y >= $west_low && $y <= $west_high}]
    } elseif {[regexp {^(lane|conn)([0-3])_} $name -> kind lane]} {
        set top [expr {$core_uy - $lane * $quarter}]
        set ok [expr {$x > $core_ux && $layer eq "M4" && $y <= $top && $y >= $top - $quarter}]
    } elseif {$name eq "lane_reset"} {
        set ok [expr {$x > $core_ux && $layer eq "M4"}]
    } else {
        set ok [expr {$y < $core_ly && $layer eq "M5"}]
    }
    if {!$ok} { lappend wrong "$name ($layer at [um $x], [um $y])" }
}
judge "pin sides" [expr {![llength $wrong]}] [expr {[llength $wrong] ? [lrange $wrong 0 4] : "every port on its edge, layer and span"}]

# LAYERS
# Signals on M1 to M7 by the flow's settings; supply pins on M9 and straps on M8 and M9.
set stream [open [file join $::env(SDP_ROOT) flow config.mk]]
set config [read $stream]
close $stream
set low ""
set high ""
regexp -line {^export MIN_ROUTING_LAYER\s*=\s*(\S+)} $config -> low
regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> high
judge "signal layers" [expr {$high eq "M7" && $low ne ""}] "flow routes signals on $low to $high"
set supply_layers {}
set strap_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] { dict set supply_layers [[$box getTechLayer] getName] 1 }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} { dict set strap_layers [[$box getTechLayer] getName] 1 }
        }
    }
}
judge "supply pins" [expr {[dict keys $supply_layers] eq "M9"}] "on [dict keys $supply_layers]"
judge "supply mesh" [expr {[dict exists $strap_layers M8] && [dict exists $strap_layers M9]}] "straps on [lsort [dict keys $strap_layers]]"

# SCAN
# Every flop is a scan flop with SE on the scan_en tree, and eight chains of equal length (within one)
# run from scan_in[k] to scan_out[k] through SI and QN. Buffers and inverters that repair added are followed.
proc fanout {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} { lappend loads {*}[fanout $out] }
        } else {
            lappend loads [list iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] { lappend loads [list bterm $bterm] }
    return $loads
}
set plain {}
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { incr scan_flops }
    if {[regexp {^(DFF|DHL|DLL)} $master]} { lappend plain [$inst getName] }
}
judge "scan flops" [expr {![llength $plain] && $scan_flops > 0}] "$scan_flops scan flops, [llength $plain] plain"
set enabled 0
foreach load [fanout [[$block findBTerm scan_en] getNet]] {
    lassign $load kind term
    if {$kind eq "iterm" && [[$term getMTerm] getName] eq "SE"} { incr enabled }
}
judge "scan enable" [expr {$enabled >= $scan_flops}] "scan_en reaches $enabled SE pins"

set lengths {}
set broken {}
set covered 0
for {set k 0} {$k < 8} {incr k} {
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set length 0
    set last ""
    while {1} {
        set next {}
        foreach load [fanout $net] {
            lassign $load kind term
            if {$kind eq "bterm"} {
                if {[$term getName] eq "scan_out\[$k\]"} { lappend next $load }
            } elseif {[[$term getMTerm] getName] eq "SI"} {
                lappend next $load
            }
        }
        if {[llength $next] != 1} { lappend broken "chain $k after $length flops"; break }
        lassign [lindex $next 0] kind term
        if {$kind eq "bterm"} break
        set last [$term getInst]
        incr length
        set net [[$last findITerm QN] getNet]
        if {$net eq "NULL" || $length > 100000} { lappend broken "chain $k open at [$last getName]"; break }
    }
    lappend lengths $length
    incr covered $length
    if {$last ne "" && [string match *u_rst_sync* [$last getName]]} { lappend broken "chain $k ends on the synchronizer" }
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
judge "scan chains" [expr {![llength $broken] && $spread <= 1 && $covered == $scan_flops}] \
    "lengths $lengths, $covered of $scan_flops flops[expr {[llength $broken] ? ", $broken" : ""}]"

if {$misses} {
    puts "floorplan check: $misses misses"
    exit 1
}
puts "floorplan check: all pass"
