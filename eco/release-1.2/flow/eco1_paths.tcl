# ECO PATHS
# Worst setup slack at SS and hold slack at FF on the ends that ECO 1 changes or adds, and on the paths
# from the tag_live flops, which gain a load, on the final database with its own extraction. Run on
# release 1.1 and on release 1.2 for the before-and-after table of the run record.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef

set block [ord::get_db_block]
set channel [open $::env(ECO_PATHS_REPORT) w]
puts $channel [format "%-44s %10s %10s" "end (slack in ps)" "setup SS" "hold FF"]

proc end_slacks {channel label pins} {
    if {![llength $pins]} {
        puts $channel [format "%-44s %10s %10s" $label - -]
        return
    }
    set setup [lindex [find_timing_paths -path_delay max -corner slow -to $pins] 0]
    set hold [lindex [find_timing_paths -path_delay min -corner fast -to $pins] 0]
    puts $channel [format "%-44s %10.1f %10.1f" $label \
        [get_property $setup slack] [get_property $hold slack]]
}

foreach {label pattern} {
    "cfg_wr_data[0] (changed)" {u_ingress.cfg_wr_data\[0\]*}
    "cfg_wr_data[1] (changed)" {u_ingress.cfg_wr_data\[1\]*}
    "cfg_wr_data[2] (unchanged)" {u_ingress.cfg_wr_data\[2\]*}
    "beat_any (new)" {u_ingress.beat_any*}
    "pin_any_q (new)" {u_ingress.pin_any_q*}
    "skid_any_q (new)" {u_ingress.skid_any_q*}
    "beat_live (reads tag_live)" {u_ingress.beat_live*}
} {
    set pins {}
    foreach inst [$block getInsts] {
        if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
        lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"]
    }
    end_slacks $channel $label [concat {*}$pins]
}

set sources {}
foreach inst [$block getInsts] {
    if {[string match {u_ingress.tag_live\[*} [string map {\\ {}} [$inst getName]]]} { lappend sources [get_cells [$inst getName]] }
}
set setup [lindex [find_timing_paths -path_delay max -corner slow -from $sources] 0]
set hold [lindex [find_timing_paths -path_delay min -corner fast -from $sources] 0]
puts $channel [format "%-44s %10.1f %10.1f" "from tag_live (any end)" \
    [get_property $setup slack] [get_property $hold slack]]
puts $channel [format "%-44s %10.1f %10.1f" "whole block" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
close $channel
