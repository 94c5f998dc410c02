# SCAN SWAP
# Every plain flop becomes the scan flop of the same drive in LVT, with SE on scan_en. The kit's scan
# flops have only QN, as the plain flops that synthesis leaves do, so D, CLK and QN move across one for
# one. SI stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan swap: scan_en reaches no net" }

set swapped 0
set left {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_\w+$} $master_name -> drive]} {
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock] && ![string match ICG* $master_name]} { lappend left "[$inst getName] ($master_name)" }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_L]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "Scan swap: $swapped flops now scan flops"
if {[llength $left]} { error "scan swap: registers without a scan twin: [lrange $left 0 9]" }
