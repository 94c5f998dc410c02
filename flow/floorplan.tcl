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
set expected_banks $::env(SDP_NUM_BANKS)
if {$bank_count != $expected_banks || [dict size $buffers] != 4 || $context eq ""} {
    error "floorplan: expected $expected_banks banks, 4 frame buffer pairs and one context macro, found $bank_count, [dict size $buffers], [llength $context]"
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

# STAGING BANKS
# Banks 0-3 form the west column (north to south, pins east) and the next four after the north row the
# east column (north to south, pins west). The rest stand in a north and a south row, two or three banks
# each, numbered west to east, north row first. MY faces a bank's pins east.
set row_banks [expr {($bank_count - 8) / 2}]
set first_east [expr {4 + $row_banks}]
set first_south [expr {8 + $row_banks}]
set column_height [expr {4 * $bank_height + 3 * 2 * $halo}]
set column_top [expr {($core_ly + $core_uy + $column_height) / 2}]
for {set row 0} {$row < 4} {incr row} {
    set y [expr {$column_top - ($row + 1) * $bank_height - $row * 2 * $halo}]
    place_macro -macro_name [dict get $banks $row] -location [list $west_bank_x $y] -orientation MY
    place_macro -macro_name [dict get $banks [expr {$first_east + $row}]] -location [list $east_bank_x $y] -orientation R0
}

# In each row a pair faces each other across a channel of at least 18 um, which is widened as far as the
# rows beside the row stay 14 um wide, since narrower rows get no tap and are cut. Two banks are centred.
# A third stands back to back with the pair's east bank, its pins east to the crossbar, and the three
# keep a 14 um row from the west column so that the corridor east of them is as wide as it can be.
set side_gap [expr {2 * $halo + $min_row + 0.3}]
set row_width [expr {$row_banks * $bank_width + ($row_banks - 2) * 2 * $halo}]
set pair_channel [expr {$centre_right - $centre_left - $row_width - 2 * $side_gap}]
set pair_channel [expr {max(18.5, min(24.0, $pair_channel))}]
switch $row_banks {
    2 {
        set pair_left [expr {$centre_x - $pair_channel / 2 - $bank_width}]
        set row_places [list [list $pair_left MY] [list [expr {$centre_x + $pair_channel / 2}] R0]]
    }
    3 {
        set pair_left [expr {$centre_left + $side_gap}]
        set pair_right [expr {$pair_left + $bank_width + $pair_channel}]
        set row_places [list [list $pair_left MY] [list $pair_right R0] \
            [list [expr {$pair_right + $bank_width + 2 * $halo}] MY]]
    }
    default { error "floorplan: no ring for $bank_count banks" }
}
set pair_right [lindex $row_places 1 0]
for {set index 0} {$index < $row_banks} {incr index} {
    lassign [lindex $row_places $index] x orientation
    place_macro -macro_name [dict get $banks [expr {4 + $index}]] -location [list $x [expr {$core_uy - $bank_height}]] -orientation $orientation
    place_macro -macro_name [dict get $banks [expr {$first_south + $index}]] -location [list $x $core_ly] -orientation $orientation
}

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

# PIN EDGES
# The gcells beside a macro's pin edge lose tracks to its M4 pins, and run route14-a overflowed there at
# global route (22 tracks, at the pin edges of the context macro, two east banks and a frame buffer). A
# strip beyond the halo along each pin edge takes cells at half density. R0 puts the pins west. The
# strips are soft, since the row end caps beside each macro lie under them, and they serve global
# placement only: the DEF cannot hold a blockage that is soft and partial, so they go at the end of placement.
set pin_strip 3.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set x2 [expr {[$box xMin] - round($halo * $dbu)}]
        set x1 [expr {max([$core xMin], $x2 - round($pin_strip * $dbu))}]
    } else {
        set x1 [expr {[$box xMax] + round($halo * $dbu)}]
        set x2 [expr {min([$core xMax], $x1 + round($pin_strip * $dbu))}]
    }
    if {$x2 <= $x1} continue
    set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
    $blockage setMaxDensity 50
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
