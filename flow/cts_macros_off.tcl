# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5 and above (19 ohm/um).
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, balanced apart from the registers'. Their
# clock pins leave the clock net here and join the register tree after it is built.
set block [ord::get_db_block]
set ::sdp_macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {![sta::is_clock [get_pins $name]]} continue
        lappend ::sdp_macro_clock_pins [list $name [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
if {[llength $::sdp_macro_clock_pins] == 0} { error "cts: no macro clock pin found" }
puts "Macro clock pins off the clock net: [llength $::sdp_macro_clock_pins]"
