# OUTLINE
# The die is square. Its core holds the scan netlist and the macros at SDP_START_UTILIZATION, counting each
# plain flop at the area of the scan flop that replaces it after the floorplan. SDP_CORE_SIDE, once set,
# freezes the side and wins over the figure computed here.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
        set area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# Sides snap to the row height (0.27 um), which is also a whole number of sites.
set row_height 0.27
set margin [expr {4 * $row_height}]
if {[info exists ::env(SDP_CORE_SIDE)] && $::env(SDP_CORE_SIDE) ne ""} {
    set core_side $::env(SDP_CORE_SIDE)
    puts "Outline: core side frozen at $core_side um"
} else {
    set core_side [expr {sqrt(($cell_area + $macro_area) / $::env(SDP_START_UTILIZATION))}]
}
set core_side [expr {ceil($core_side / $row_height - 1e-6) * $row_height}]
set die_side [expr {$core_side + 2 * $margin}]

puts [format "Outline: cells %.1f um2 (scan flops counted), macros %.1f um2, core side %.2f um, die side %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_side $die_side [expr {100.0 * ($cell_area + $macro_area) / ($core_side * $core_side)}]]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_side $die_side]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_side}] [expr {$margin + $core_side}]]
