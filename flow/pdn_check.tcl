# SUPPLY CHECK
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# PINS ON THE TOP STRAPS
# The drop is judged with each net fed over its block pins on M9 alone, so a strap without a pin
# would carry no supply of its own.
set block [ord::get_db_block]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set pins {}
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] eq "M9"} { lappend pins [list [$box xMin] [$box xMax]] }
            }
        }
    }
    set straps 0
    set bare 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            incr straps
            set covered 0
            foreach span $pins {
                if {[lindex $span 0] <= [$box xMin] && [lindex $span 1] >= [$box xMax]} { set covered 1 }
            }
            if {!$covered} { incr bare }
        }
    }
    puts "$name: $straps M9 straps, [llength $pins] M9 pin shapes"
    if {$straps == 0 || $bare > 0} { error "pdn_check: $name has $straps M9 straps, $bare of them without a block pin" }
}
