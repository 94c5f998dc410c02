# ROUTED TIMING AT SS
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(ROUTED_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PATH GROUPS
# The worst setup path of each group, by its start and end points.
proc worst {args} {
    set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1]
    if {![llength $paths]} { error "group report: no path for $args" }
    set path [lindex $paths 0]
    list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
}

set west_in [get_ports {s_axis_*}]
set west_out [get_ports {crd_*}]
set east_in [get_ports {lane*_tready lane*_ack lane*_nak lane*_up conn*_opened conn*_rejected conn*_closed}]
set east_out [get_ports {lane*_tdata* lane*_tvalid lane*_tlast conn*_open conn*_close conn*_dest* lane_reset}]
# Data pins only, since the scan inputs of the same registers are timed too.
set bank_data [get_pins {g_bank*.u_bank.*/D}]
set sched_data [get_pins {u_sched.*/D}]

set rows {}
lappend rows [list "west ports, in" {*}[worst -from $west_in]]
lappend rows [list "west ports, out" {*}[worst -to $west_out]]
lappend rows [list "east ports, in" {*}[worst -from $east_in]]
lappend rows [list "east ports, out" {*}[worst -to $east_out]]
lappend rows [list "bank registers" {*}[worst -to $bank_data]]
lappend rows [list "scheduler" {*}[worst -to $sched_data]]

set stream [open $::env(REPORT) w]
puts $stream "Worst setup path by group at SS (ps), routed and extracted"
puts $stream ""
foreach row $rows {
    lassign $row group slack from to
    puts $stream [format "%-18s %8.1f  %s -> %s" $group $slack $from $to]
}
close $stream
