# SPARE CELLS
# Clusters of spare cells on a square grid over the standard-cell area, so that a later logic fix can be
# made in the metal layers alone (plan, Spare cells). Each cluster is put at its grid point after global
# placement; a point that falls on a macro or its halo moves to the nearest row site outside it, and a
# point that lands within half a pitch of a cluster already placed is dropped. Detailed placement then
# legalizes the cells next to their point.
#
# Every input of a spare gate is held low by the cluster's tie cell, and every output is left open. The
# spare flops are scan flops: D low by the tie cell, CLK on the free clock net (the tree builder puts them
# on an ungated leaf), SE on scan_en, and SI and QN joined to the scan chains by the stitch that follows.
# Gates and tie cells are dont_touch so that no repair removes or sizes them; the flops stay free, since
# the tree builder refuses dont_touch sinks.
#
# Names: spare_C_R_KIND_N, with C and R the grid column and row, KIND the cell's function in lower case,
# N its count in the cluster; the tie cell is spare_C_R_tie and its net spare_C_R_low.
if {![info exists ::env(SDP_SPARES)] || $::env(SDP_SPARES) eq "0"} {
    puts "Spare cells: none (SDP_SPARES is 0)"
    return
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set pitch [expr {round($::env(SDP_SPARE_PITCH) * $dbu)}]

# Cluster contents: {kind master count}. The kinds are those of the block's control logic in synthesis
# (plan, Spare cells), in LVT, the flops' and tie cells' flavour.
set spare_cluster {
    flop    SDFHx1_ASAP7_75t_L  3
    inv     INVx1_ASAP7_75t_L   3
    nand2   NAND2x1_ASAP7_75t_L 2
    nor2    NOR2x1_ASAP7_75t_L  2
    and2    AND2x2_ASAP7_75t_L  1
    or2     OR2x2_ASAP7_75t_L   1
    ao21    AO21x1_ASAP7_75t_L  1
    oa21    OA21x2_ASAP7_75t_L  1
    ao22    AO22x1_ASAP7_75t_L  2
    ao32    AO32x1_ASAP7_75t_L  1
    and4    AND4x1_ASAP7_75t_L  1
    xor2    XOR2x2_ASAP7_75t_L  1
    buf     BUFx4_ASAP7_75t_L   1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
if {$tie_master eq "NULL"} { error "spares: no TIELOx1_ASAP7_75t_L" }

set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} { error "spares: clk or scan_en reaches no net" }

# Rows, as boxes; a point is usable if a row holds it with room for a cluster on both sides.
set room [expr {round(4.0 * $dbu)}]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set core [$block getCoreArea]

proc spare_site {rows room x y} {
    set best ""
    foreach row $rows {
        lassign $row x1 y1 x2 y2
        if {$x2 - $x1 < 2 * $room} continue
        set px [expr {min(max($x, $x1 + $room), $x2 - $room)}]
        set py [expr {min(max($y, $y1), $y2 - 1)}]
        set gap [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $px $py] }
    }
    return $best
}

# Grid points: centred on the core, so that the margins at the edges are equal.
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set grid_rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set x0 [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set y0 [expr {[$core yMin] + ([$core dy] - ($grid_rows - 1) * $pitch) / 2}]
set points {}
set moved 0
set dropped 0
for {set r 0} {$r < $grid_rows} {incr r} {
    for {set c 0} {$c < $columns} {incr c} {
        set x [expr {$x0 + $c * $pitch}]
        set y [expr {$y0 + $r * $pitch}]
        lassign [spare_site $rows $room $x $y] gap px py
        if {$gap > 0} {
            set near 0
            foreach point $points {
                lassign $point pc pr qx qy
                if {abs($qx - $px) + abs($qy - $py) < $pitch / 2} { set near 1; break }
            }
            if {$near} { incr dropped; continue }
            incr moved
        }
        lappend points [list $c $r $px $py]
    }
}

# Each cluster: its cells in four rows of the site grid from its point, left to right.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set cells 0
set area 0
foreach point $points {
    lassign $point c r px py
    set prefix "spare_${c}_${r}"
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $low
    set placed [list $tie]
    foreach {kind master_name count} $spare_cluster {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spares: no $master_name" }
        for {set n 0} {$n < $count} {incr n} {
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$n]
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                if {$kind eq "flop" && $pin eq "CLK"} {
                    $iterm connect $clock_net
                } elseif {$kind eq "flop" && $pin eq "SE"} {
                    $iterm connect $scan_enable
                } elseif {$kind eq "flop" && $pin eq "SI"} {
                    # joined to a chain by the stitch
                } else {
                    $iterm connect $low
                }
            }
            lappend placed $inst
        }
    }
    set x $px
    set line 0
    foreach inst $placed {
        set master [$inst getMaster]
        $inst setLocation $x [expr {$py + $line * $row_height}]
        $inst setPlacementStatus PLACED
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set line [expr {($line + 1) % 4}]
        if {$line == 0} { incr x [$master getWidth] }
    }
    foreach inst $placed {
        if {![string match SDFH* [[$inst getMaster] getName]]} { set_dont_touch [get_cells [$inst getName]] }
    }
    set_dont_touch [get_nets ${prefix}_low]
}
puts [format "Spare cells: %d clusters at a pitch of %.1f um (%d moved off macros, %d dropped), %d cells, %.1f um2" \
    [llength $points] [expr {double($pitch) / $dbu}] $moved $dropped $cells $area]
