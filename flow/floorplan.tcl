set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set die [$block getDieArea]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]

# MACROS BY QUERY
# Flat names keep the generate index, with or without escapes (g_bank\[3\].u_bank...), and the
# wrapper may add a scope of its own before u_macro.
set banks {}
set buffers {}
set context {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    switch [[$inst getMaster] getName] {
        fakeram_256x64 {
            if {![regexp {g_bank\\?\[(\d+)\\?\]\.u_bank\.u_sram\..*u_macro$} $name -> index]} {
                error "floorplan: bank macro $name has no g_bank index"
            }
            dict set banks $index $name
        }
        fakeram7_128x64 {
            if {![regexp {g_fb\\?\[(\d+)\\?\]\.u_fb\.u_buf([01])\..*u_macro$} $name -> index half]} {
                error "floorplan: frame buffer macro $name has no g_fb index"
            }
            dict set buffers $index $half $name
        }
        fakeregfile_64x64 {
            if {![string match u_sched.u_ctx.*u_macro $name]} { error "floorplan: context macro $name is not u_sched.u_ctx" }
            set context $name
        }
    }
}
set bank_count [dict size $banks]
if {$bank_count != 12 || [dict size $buffers] != 4 || $context eq ""} {
    error "floorplan: expected 12 banks, 4 frame buffer pairs and one context macro, found $bank_count, [dict size $buffers], [llength $context]"
}

# SIZES
set halo 2.0
set min_row 14.0
set db [ord::get_db]
foreach {kind master} {bank fakeram_256x64 buffer fakeram7_128x64 context fakeregfile_64x64} {
    set master [$db findMaster $master]
    set ${kind}_width [expr {double([$master getWidth]) / $dbu}]
    set ${kind}_height [expr {double([$master getHeight]) / $dbu}]
}
set lane_strip 16.2                       ;# builder and lane flops east of the frame buffers
set east_gap 19.0                         ;# channel west of the frame buffers, with rows

# COLUMNS, WEST TO EAST
set buffer_right [expr {$core_ux - $lane_strip}]
set buffer_left [expr {$buffer_right - 2 * $buffer_width}]
set east_bank_x [expr {$buffer_left - $east_gap - $bank_width}]
set west_bank_x $core_lx
set centre_left [expr {$west_bank_x + $bank_width}]
set centre_right $east_bank_x
set centre_x [expr {($centre_left + $centre_right) / 2}]

# The north and south pairs face each other across a channel of at least 18 um. It is widened as far as the
# rows beside the pair stay 14 um wide, since narrower rows get no tap and are cut.
set pair_channel [expr {$centre_right - $centre_left - 2 * $bank_width - 2 * (2 * $halo + $min_row + 0.3)}]
set pair_channel [expr {max(18.5, min(24.0, $pair_channel))}]

# STAGING BANKS
# Banks 0-3 form the west column (north to south, pins east), 4-5 the north pair, 6-9 the east column
# (north to south, pins west) and 10-11 the south pair. MY faces a bank's pins east.
set column_height [expr {4 * $bank_height + 3 * 2 * $halo}]
set column_top [expr {($core_ly + $core_uy + $column_height) / 2}]
for {set row 0} {$row < 4} {incr row} {
    set y [expr {$column_top - ($row + 1) * $bank_height - $row * 2 * $halo}]
    place_macro -macro_name [dict get $banks $row] -location [list $west_bank_x $y] -orientation MY
    place_macro -macro_name [dict get $banks [expr {6 + $row}]] -location [list $east_bank_x $y] -orientation R0
}
set pair_left [expr {$centre_x - $pair_channel / 2 - $bank_width}]
set pair_right [expr {$centre_x + $pair_channel / 2}]
place_macro -macro_name [dict get $banks 4] -location [list $pair_left [expr {$core_uy - $bank_height}]] -orientation MY
place_macro -macro_name [dict get $banks 5] -location [list $pair_right [expr {$core_uy - $bank_height}]] -orientation R0
place_macro -macro_name [dict get $banks 10] -location [list $pair_left $core_ly] -orientation MY
place_macro -macro_name [dict get $banks 11] -location [list $pair_right $core_ly] -orientation R0

# FRAME BUFFERS
# Builder k owns the k-th quarter of the east edge, north first. Its buffer 0 faces west towards the
# crossbar, buffer 1 faces east towards its lane.
set quarter [expr {($core_uy - $core_ly) / 4}]
for {set k 0} {$k < 4} {incr k} {
    set y [expr {$core_uy - ($k + 0.5) * $quarter - $buffer_height / 2}]
    place_macro -macro_name [dict get $buffers $k 0] -location [list $buffer_left $y] -orientation R0
    place_macro -macro_name [dict get $buffers $k 1] -location [list [expr {$buffer_left + $buffer_width}] $y] -orientation MY
}

# CONTEXT MACRO
place_macro -macro_name $context -location [list [expr {$centre_x - $context_width / 2}] [expr {($core_ly + $core_uy - $context_height) / 2}]] -orientation R0

# PAIR CHANNELS
# Soft blockages keep global placement out of the two dead-end channels. Repair and legalization may still
# put the bank registers' hold buffers there.
foreach y [list [expr {$core_uy - $bank_height}] $core_ly] {
    set blockage [odb::dbBlockage_create $block \
        [expr {round(($pair_left + $bank_width) * $dbu)}] [expr {round($y * $dbu)}] \
        [expr {round($pair_right * $dbu)}] [expr {round(($y + $bank_height) * $dbu)}]]
    $blockage setSoft
}

# PINS
# Each file lists one port bit a line. Blank lines part groups, which take equal shares of the span, and a
# group's pins sit in the middle of its share at the given pitch; a pitch of 0 spreads one group over it.
# West and east files run north to south, the south file west to east.
proc place_edge {file edge layer low high pitch die_width} {
    set groups {{}}
    set stream [open $file]
    foreach line [split [read $stream] \n] {
        set line [string trim $line]
        if {$line eq ""} {
            if {[llength [lindex $groups end]]} { lappend groups {} }
            continue
        }
        lset groups end [concat [lindex $groups end] [list $line]]
    }
    close $stream
    if {![llength [lindex $groups end]]} { set groups [lrange $groups 0 end-1] }
    set share [expr {($high - $low) / [llength $groups]}]
    set index 0
    foreach group $groups {
        set count [llength $group]
        set step [expr {$pitch > 0 ? $pitch : $share / $count}]
        set middle [expr {$edge eq "south" ? $low + ($index + 0.5) * $share : $high - ($index + 0.5) * $share}]
        set position [expr {$middle + ($edge eq "south" ? -1 : 1) * ($count - 1) * $step / 2}]
        foreach pin $group {
            if {[get_ports -quiet $pin] eq ""} { error "floorplan: $file names $pin, which is no port" }
            switch $edge {
                west { set location [list 0 $position] }
                east { set location [list $die_width $position] }
                south { set location [list $position 0] }
            }
            place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
            set position [expr {$edge eq "south" ? $position + $step : $position - $step}]
        }
        incr index
    }
}

set pin_folder [file join [file dirname [info script]] .. floorplan]
set column_bottom [expr {$column_top - $column_height}]
place_edge $pin_folder/pins_west.txt west M6 [expr {$column_bottom + 1}] [expr {$column_top - 1}] 0 $die_ux
place_edge $pin_folder/pins_east.txt east M4 $core_ly $core_uy 0.576 $die_ux
place_edge $pin_folder/pins_south.txt south M5 $core_lx $core_ux 2.0 $die_ux

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "floorplan: ports without a place in the pin files: $unplaced" }
