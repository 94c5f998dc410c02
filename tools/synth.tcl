set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Standard cells first, LVT ahead of SLVT, since the first file sets the units (ps, fF).
# The macros' Liberty is in ns and goes last.
read_liberty {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)

# Cells the flow may not use. DFFHQx4 has no scan twin, and the scan swap needs DFFHQN flops.
# The asynchronous flop has no scan twin either, and latches, scan flops and falling-edge flops
# never come from the RTL. The last two patterns are the platform's own congestion bars.
set_dont_use {
    DFFHQx4_ASAP7_75t_*
    DFFASRHQNx1_ASAP7_75t_*
    DFFLQ*_ASAP7_75t_*
    DHLx*_ASAP7_75t_*
    DLLx*_ASAP7_75t_*
    SDF*_ASAP7_75t_*
    *x1p*_ASAP7*
    *xp*_ASAP7*
}

# DESIGN
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) { lappend defines -define $define }
}
read_rtl -top $::env(SYNTH_TOP) {*}$defines {*}$::env(SYNTH_RTL)

# Registers stay one for one with the RTL, in the RTL's polarity, so that equivalence and sign-off's
# register matching hold. Instantiated clock gates are kept as written.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Each constant output gets its own tie cell, so that scan stitching can take over scan_out one bit at a time.
set_tie_cells -per_port

# Kept module boundaries serve only the cell count by unit, never the flow's netlist.
if {[info exists ::env(SYNTH_KEEP_HIERARCHY)] && $::env(SYNTH_KEEP_HIERARCHY) eq "1"} {
    set_keep_hierarchy -all
}

link_design $::env(SYNTH_TOP)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
    synthesize -stages $::env(SYNTH_STAGES)
} else {
    synthesize
}

# REPORTS
report_results
report_design_area
report_cell_usage -flat
report_wns -max
report_tns -max
report_checks -path_count 5 -format end

if {[info exists ::env(SYNTH_UNITS_REPORT)] && $::env(SYNTH_UNITS_REPORT) ne ""} {
    report_cell_usage > $::env(SYNTH_UNITS_REPORT)
}

write_netlist $::env(SYNTH_NETLIST)
