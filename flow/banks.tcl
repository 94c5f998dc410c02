# Bank macros by query, as a dict from the g_bank index to the instance. The indices must run from 0
# without a gap, and their count must be the product's whenever make exports SDP_NUM_BANKS.
proc bank_macros {block script} {
    set banks [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
        if {![regexp {^g_bank\\?\[(\d+)\\?\]\.} [$inst getName] -> index] || [dict exists $banks $index]} {
            error "$script: bank macro [$inst getName] has no g_bank index of its own"
        }
        dict set banks $index $inst
    }
    set count [dict size $banks]
    set indices [lsort -integer [dict keys $banks]]
    if {!$count || [lindex $indices end] != $count - 1} {
        error "$script: bank macros numbered $indices"
    }
    if {[info exists ::env(SDP_NUM_BANKS)] && $::env(SDP_NUM_BANKS) ne $count} {
        error "$script: the design has $count banks, SDP_NUM_BANKS is $::env(SDP_NUM_BANKS)"
    }
    return $banks
}
