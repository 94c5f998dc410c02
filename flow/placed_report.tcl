# PLACED TIMING AT SS
# One corner only (SS, 0.63 V, 100 C), the flow SDC with its 5% derates and 27 ps uncertainty, and wires
# estimated from placement.
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(PLACED_ODB)
read_sdc $::env(PLACED_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# BANKS BY QUERY
source [file join [file dirname [info script]] banks.tcl]
set bank_count [dict size [bank_macros [ord::get_db_block] "placed report"]]

file mkdir $::env(REPORT_DIR)
set report $::env(REPORT_DIR)

with_output_to_variable paths {report_checks -path_delay max -group_path_count 20 -format end}
with_output_to_variable worst {report_checks -path_delay max -group_path_count 5 -fields {capacitance slew fanout} -digits 1}
with_output_to_variable hold {report_checks -path_delay min -group_path_count 10 -format end}
with_output_to_variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
foreach {name text} [list setup_endpoints.txt $paths setup_paths.txt $worst hold_endpoints.txt $hold electrical.txt $electrical] {
    set stream [open $report/$name w]
    puts $stream $text
    close $stream
}

# BANK READ PIPELINE
# Worst setup slack of each bank's stages, found from its macro's pins: into the input registers, from them
# into the SRAM, from the SRAM to the output registers, and from the output registers to the crossbar.
# The first stage starts in the read issue unit and the last ends in the crossbar. The flow SDC leaves
# scan_en free, so the input registers' SE pins and a chain that ends at scan_out would otherwise set them.
proc worst {args} {
    set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1]
    if {![llength $paths]} { return "-" }
    format %.1f [get_property [lindex $paths 0] slack]
}

set read_issue [get_cells u_rdissue.*]
set crossbar [get_cells u_xbar.*]
set stream [open $report/bank_read_path.txt w]
puts $stream [format "%-6s %12s %12s %12s %12s" bank "to input" "into SRAM" "SRAM out" "to crossbar"]
for {set bank 0} {$bank < $bank_count} {incr bank} {
    set macro [get_cells "g_bank\\\[$bank\\\].u_bank.u_sram.*u_macro"]
    set inputs [get_pins -of_objects $macro -filter "direction == input"]
    set outputs [get_pins -of_objects $macro -filter "direction == output"]
    set input_registers [get_fanin -to $inputs -startpoints_only -only_cells]
    set output_registers [get_fanout -from $outputs -endpoints_only -only_cells]
    puts $stream [format "%-6d %12s %12s %12s %12s" $bank \
        [worst -from $read_issue -to $input_registers] [worst -to $inputs] [worst -through $outputs] \
        [worst -from $output_registers -to $crossbar]]
}
close $stream

# SUMMARY
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cells 0
set taps 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* [$master getName]]} {
        incr taps
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]

set stream [open $report/placed_summary.txt w]
puts $stream [format "die side (um)        %.2f" [expr {double([$die dx]) / $dbu}]]
puts $stream [format "cells                %d (and %d taps)" $cells $taps]
puts $stream [format "cell area (um2)      %.0f" $cell_area]
puts $stream [format "macro area (um2)     %.0f" $macro_area]
puts $stream [format "utilization (%%)      %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $stream [format "SLVT share (%%)       %.1f" [expr {100.0 * $slvt / $cells}]]
puts $stream [format "setup WNS (ps)       %.1f" [sta::worst_slack -max]]
puts $stream [format "setup TNS (ps)       %.1f" [sta::total_negative_slack -max]]
puts $stream [format "hold WNS (ps)        %.1f" [sta::worst_slack -min]]
puts $stream [format "scan_en fanout       %d" [llength [[[$block findBTerm scan_en] getNet] getITerms]]]
close $stream

write_def $::env(PLACED_DEF)
write_verilog $::env(PLACED_NETLIST)
