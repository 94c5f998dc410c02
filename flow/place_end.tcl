# PIN-EDGE STRIPS
# The strips along the macros' pin edges serve placement only. A DEF cannot hold a blockage that is soft
# and partial at once, so they go once every cell is legal, and the layout's DEF reads back.
set block [ord::get_db_block]
set strips 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
        incr strips
    }
}
puts "Placement: $strips pin-edge strips removed, [llength [$block getBlockages]] blockages left"

source [file join [file dirname [info script]] pdn_check.tcl]
