set corner $::env(HANDOFF_CORNER)
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# PARASITICS
# A routed database takes the extracted SPEF. A database without wires (an earlier stage, for the model
# check's failing case) is timed on placement estimates.
if {$::env(HANDOFF_SPEF) ne ""} {
    read_spef $::env(HANDOFF_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# CONSTRAINTS
# The SDC of func mode without its driving cells, which the model would otherwise count into every arc.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# TIMING MODEL
write_timing_model -library_name sdp_top_$corner -cell_name sdp_top $::env(HANDOFF_LIB)

# CLOCK INSERTION DELAY
# Arrival of the rising clock edge at every register, without derates, midway between its early and late
# arrival. The macros hang on early taps of the tree, so they are left out.
unset_timing_derate
set macros {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} { lappend macros [$master getName] }
    }
}
set arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock clk] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} continue
    lappend arrivals [expr {($early + $late) / 2}]
}
if {![llength $arrivals]} { error "views: no register is clocked by clk" }
set arrivals [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

set stream [open $::env(HANDOFF_REPORT) w]
puts $stream [format "corner %s registers %d mean %.1f earliest %.1f latest %.1f" $corner \
    [llength $arrivals] $mean [lindex $arrivals 0] [lindex $arrivals end]]
close $stream
