# SLACK OF THE PATCH'S INPUTS
# Setup slack at SS, on the router's extraction, of every driver pin that the patch reads, on the start
# database, so that the binding can keep new loads off tight paths.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco2_start.odb eco2_start.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] final_rc.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco2_start.spef
write_spef $spef
read_spef -corner slow $spef

set channel [open $::env(SDP_ECO_PINS)]
set out [open $::env(SDP_ECO_SLACK).tmp w]
while {[gets $channel line] >= 0} {
    lassign $line inst pin
    set found [get_pins -quiet "[string map {\[ \\\[ \] \\\]} $inst]/$pin"]
    if {![llength $found]} { error "eco2_slack: no pin $inst/$pin" }
    set slack [get_property $found slack_max]
    puts $out [format "%s %s %s" $inst $pin [expr {$slack eq "INF" || $slack eq "" ? 1e9 : $slack}]]
}
close $channel
close $out
file rename -force $::env(SDP_ECO_SLACK).tmp $::env(SDP_ECO_SLACK)
