read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_box [format "%.3f %.3f %.3f %.3f" \
    [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

# ABSTRACT
set lef $::env(HANDOFF_LEF)
write_abstract_lef -bloat_occupied_layers $lef.raw

# M8 STRAPS
# The occupied-layer abstract closes M8 and M9 over the whole die, which would hide the supply pins on M9
# under an obstruction. The obstructions are therefore rewritten: M1 to M7 closed, M8 as its real straps,
# and M9 left to the pins. The implant layers that it also closes are left out.
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
            lappend straps [format "%.3f %.3f %.3f %.3f" \
                [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
}
set straps [lsort -real -index 1 [lsort -unique $straps]]
if {![llength $straps]} { error "abstract: no M8 supply strap in the database" }

set obstructions [list "  OBS"]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    lappend obstructions "    LAYER $layer ;" "      RECT  $die_box ;"
}
lappend obstructions "    LAYER M8 ;"
foreach strap $straps {
    lappend obstructions "      RECT  $strap ;"
}
lappend obstructions "  END"

set stream [open $lef.raw]
set lines [split [read $stream] \n]
close $stream
set first [lsearch -exact $lines "  OBS"]
set last [lsearch -exact -start $first $lines "  END"]
if {$first < 0 || $last < 0} { error "abstract: no obstruction section in $lef.raw" }
set lines [lreplace $lines $first $last {*}$obstructions]
set stream [open $lef w]
puts -nonewline $stream [join $lines \n]
close $stream
file delete $lef.raw

# PIN SUMMARY
# Counted from the written abstract: signal pins by edge and layer, supply shapes by layer.
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set counts {}
set pin ""
foreach line $lines {
    if {[regexp {^  PIN (\S+)} $line -> pin]} {
        set place ""
        continue
    }
    if {[regexp {^  END (\S+)} $line -> name] && $name eq $pin} {
        if {$place eq ""} { error "abstract: pin $pin has no shape" }
        if {$pin ni {VDD VSS}} { dict incr counts $place }
        set pin ""
        continue
    }
    if {$pin eq ""} continue
    regexp {^\s+LAYER (\S+) ;} $line -> layer
    if {![regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} continue
    if {$pin in {VDD VSS}} {
        set place "$pin straps on $layer"
        dict incr counts $place
    } elseif {$x1 <= 0.0} {
        set place "west pins on $layer"
    } elseif {$x2 >= $die_width} {
        set place "east pins on $layer"
    } elseif {$y1 <= 0.0} {
        set place "south pins on $layer"
    } elseif {$y2 >= $die_height} {
        set place "north pins on $layer"
    } else {
        error "abstract: pin $pin has a shape off the die edge"
    }
}
foreach rail {VDD VSS} {
    if {![dict exists $counts "$rail straps on M9"]} { error "abstract: no $rail pin on M9" }
}
set stream [open $::env(HANDOFF_REPORT) w]
puts $stream "Abstract of [$block getName], die $die_width x $die_height um"
foreach key [lsort [dict keys $counts]] {
    puts $stream [format "%-24s %5d" $key [dict get $counts $key]]
}
puts $stream [format "%-24s %5d" "M8 strap obstructions" [llength $straps]]
close $stream
