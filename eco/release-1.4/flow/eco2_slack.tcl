# SLACK OF THE PATCH'S PINS
# Setup slack at SS, on the router's extraction, of the listed pins: on the start database the driver
# pins that the patch reads, so that the binding can keep new loads off tight paths; on the start and
# the ECO'd databases also the changed ends, for the run record. Hold at FF is given beside it.
set stage [expr {[info exists ::env(SDP_ECO_STAGE)] ? $::env(SDP_ECO_STAGE) : "eco2_start"}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb [expr {$stage eq "eco2_start" ? "eco2_start.sdc" : "5_route.sdc"}]
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] final_rc.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/${stage}_pins.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

set channel [open $::env(SDP_ECO_PINS)]
set out [open $::env(SDP_ECO_SLACK).tmp w]
while {[gets $channel line] >= 0} {
    lassign $line inst pin
    set found [get_pins -quiet "[string map {\[ \\\[ \] \\\]} $inst]/$pin"]
    if {![llength $found]} { error "eco2_slack: no pin $inst/$pin" }
    set setup [get_property $found slack_max]
    set hold [get_property $found slack_min]
    puts $out [format "%s %s %s %s" $inst $pin [expr {$setup eq "INF" || $setup eq "" ? 1e9 : $setup}] \
        [expr {$hold eq "INF" || $hold eq "" ? 1e9 : $hold}]]
}
close $channel
close $out
file rename -force $::env(SDP_ECO_SLACK).tmp $::env(SDP_ECO_SLACK)
