# ROWS AND TAPS
# Rows are cut 2 um around every macro (the halo). A row piece under 14 um would get no tap, so it is
# dropped as well. Taps stand 25 um apart, inside the 30 um that sign-off allows.
set halo 2.0
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo \
    -halo_width_y $halo \
    -row_min_width 14

# UTILIZATION
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "Utilization after taps: %.1f%% of %.0f um2 of core" [expr {100 * $used / $core_area}] $core_area]

set short {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < 14.0 * $dbu} { lappend short [$row getName] }
}
if {[llength $short]} { error "tapcell: rows under 14 um remain: $short" }
