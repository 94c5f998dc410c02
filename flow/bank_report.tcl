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

# BANKS BY QUERY
source [file join [file dirname [info script]] banks.tcl]
set bank_count [dict size [bank_macros [ord::get_db_block] "bank report"]]

# READ PIPELINE
# Register groups by stage. A read takes one cycle a hop, from the issue register (edge 0) to the
# builder input register (edge 6). The sideband (enable, valid, destination) is timed with the data.
proc registers {patterns} {
    set cells {}
    foreach pattern $patterns {
        set cells [concat $cells [get_cells -quiet $pattern]]
    }
    if {![llength $cells]} { error "bank report: no register matches $patterns" }
    return $cells
}

proc worst {from to} {
    set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
    if {![llength $paths]} { return "" }
    get_property [lindex $paths 0] slack
}

set crossbar_out [registers {u_xbar.g_output*.data* u_xbar.out_valid*}]
set builder_in [registers {g_fb*.u_fb.u_ring.in_data* g_fb*.u_fb.u_ring.in_valid*}]
set builder_hop [worst $crossbar_out $builder_in]

set rows {}
for {set bank 0} {$bank < $bank_count} {incr bank} {
    set b "\\\[$bank\\\]"
    set issue [registers [list u_rdissue.bk_en$b* u_rdissue.g_issue$b.issue_addr* u_rdissue.g_issue$b.issue_dest*]]
    set bank_in [registers [list g_bank$b.u_bank.sram_en* g_bank$b.u_bank.sram_addr* g_bank$b.u_bank.sram_dest*]]
    set macro [registers [list g_bank$b.u_bank.u_sram.*u_macro]]
    set macro_in [get_pins -of_objects $macro -filter "direction == input"]
    set bank_out [registers [list g_bank$b.u_bank.rdata* g_bank$b.u_bank.rvalid* g_bank$b.u_bank.rdest*]]
    set crossbar_in [registers [list u_xbar.g_input$b.data* u_xbar.g_input$b.dest* u_xbar.held_valid$b*]]
    set hops [list \
        [worst $issue $bank_in] \
        [worst $bank_in $macro_in] \
        [worst $macro $bank_out] \
        [worst $bank_out $crossbar_in] \
        [worst $crossbar_in $crossbar_out] \
        $builder_hop]
    lappend rows [list $bank $hops]
}

# TABLE
file mkdir [file dirname $::env(REPORT)]
set stream [open $::env(REPORT) w]
puts $stream "Read path slack at SS (ps) of $bank_count banks, routed and extracted, one clock of 889 ps a hop"
puts $stream ""
set heading [format "%-5s %9s %9s %9s %9s %9s %9s %7s %9s" bank "issue>in" "in>SRAM" "SRAM>out" "out>xbar" "xbar>sel" "sel>fb" cycles worst]
puts $stream $heading
puts $stream [string repeat - [string length $heading]]
set stages {issue>in in>SRAM SRAM>out out>xbar xbar>sel sel>fb}
set stage_worst [lrepeat 6 ""]
set stage_bank [lrepeat 6 ""]
foreach row $rows {
    lassign $row bank hops
    set cycles 0
    set least ""
    set cells {}
    for {set stage 0} {$stage < 6} {incr stage} {
        set slack [lindex $hops $stage]
        if {$slack eq ""} {
            lappend cells "-"
            continue
        }
        incr cycles
        lappend cells [format %.1f $slack]
        if {$least eq "" || $slack < $least} { set least $slack }
        if {[lindex $stage_worst $stage] eq "" || $slack < [lindex $stage_worst $stage]} {
            lset stage_worst $stage $slack
            lset stage_bank $stage $bank
        }
    }
    if {$least eq ""} { error "bank report: no read path of bank $bank found" }
    puts $stream [format "%-5d %9s %9s %9s %9s %9s %9s %7d %9.1f" $bank {*}$cells $cycles $least]
}

# WORST STAGE
# The builder hop is one path group for every bank, so no bank is named for it.
lset stage_bank 5 all
puts $stream [string repeat - [string length $heading]]
puts $stream [format "%-5s %9s %9s %9s %9s %9s %9s" worst {*}[lmap slack $stage_worst { expr {$slack eq "" ? "-" : [format %.1f $slack]} }]]
puts $stream [format "%-5s %9s %9s %9s %9s %9s %9s" "bank" {*}[lmap bank $stage_bank { expr {$bank eq "" ? "-" : $bank} }]]
puts $stream ""
set worst_stage 0
for {set stage 1} {$stage < 6} {incr stage} {
    set slack [lindex $stage_worst $stage]
    if {$slack ne "" && ([lindex $stage_worst $worst_stage] eq "" || $slack < [lindex $stage_worst $worst_stage])} { set worst_stage $stage }
}
set bank [lindex $stage_bank $worst_stage]
puts $stream [format "Worst stage of any bank: %.1f ps, %s, set by %s" [lindex $stage_worst $worst_stage] \
    [lindex $stages $worst_stage] [expr {$bank eq "all" ? "every bank alike" : "bank $bank"}]]
close $stream
