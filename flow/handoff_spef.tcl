foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_def $::env(HANDOFF_DEF)

# RC RULES
# The kit has one set of extraction rules, so SS, TT and FF share this extraction. The platform's RC script
# gives the cut resistances, which the technology LEF lacks, and it reads in Liberty units.
source $::env(PLATFORM_DIR)/setRC.tcl

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)

# NETLIST
# Taps, fillers and decaps have no signal pin and stay out of the netlist, as in sign-off.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach terminal [$master getMTerms] {
            if {[$terminal getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {!$signals} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
