set corner $::env(CHECK_CORNER)
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_ODB)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# PORTS UNDER CHECK
set sample {
    west  {s_axis_tdata[0] s_axis_tdata[127] s_axis_tvalid s_axis_tready crd_valid crd_tag[5]}
    east  {lane0_tready lane3_ack conn1_opened lane1_tdata[31] lane2_tvalid conn2_dest[2] conn3_open lane_reset}
    south {scan_in[0] scan_in[7] scan_out[0] scan_out[7]}
}

# CHECK CONDITIONS
# Each port gets a delay of 0 from the clock edge at the clk pin and the clock no uncertainty, so that
# every slack reads directly as the model's arc: setup and hold at an input, clock to output at an output.
# Transitions are ideal at every input, and outputs drive the 10 fF of the sign-off SDC.
set load 10
set clock [get_clocks clk]
set_clock_uncertainty -setup 0 $clock
set_clock_uncertainty -hold 0 $clock
set_input_transition 0 [all_inputs]
set_load $load [all_outputs]
dict for {edge names} $sample {
    foreach name $names {
        set port [get_ports $name]
        if {$port eq ""} { error "model check: no port $name" }
        if {[get_property $port direction] eq "input"} {
            set_input_delay 0 -clock clk $port
        } else {
            set_output_delay 0 -clock clk $port
        }
    }
}

proc slack {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1]
    if {![llength $paths]} { error "model check: no path for $args" }
    get_property [lindex $paths 0] slack
}

# FULL TIMING
# The model's setup and hold arcs carry the SDC's derates, while its clock-to-output arcs are written
# without them, since the top derates those as it does any cell's delays. Inputs are therefore timed with
# the derates and outputs without. Each output row also gives the wire delay from the output's driver to
# the pin, which the model holds through the capacitance of its output pin.
proc measure {stream sample direction} {
    set period [get_property [get_clocks clk] period]
    dict for {edge names} $sample {
        foreach name $names {
            set port [get_ports $name]
            if {[get_property $port direction] ne $direction} continue
            foreach transition {rise fall} {
                if {$direction eq "input"} {
                    set setup [expr {$period - [slack -${transition}_from $port -path_delay max]}]
                    set hold [expr {-[slack -${transition}_from $port -path_delay min]}]
                    puts $stream [format "%s %s setup %s %.2f" $edge $name $transition $setup]
                    puts $stream [format "%s %s hold %s %.2f" $edge $name $transition $hold]
                } else {
                    set late [expr {$period - [slack -${transition}_to $port -path_delay max]}]
                    set early [slack -${transition}_to $port -path_delay min]
                    set driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
                    set late_wire [expr {[get_property $port arrival_max_$transition] - [get_property $driver arrival_max_$transition]}]
                    set early_wire [expr {[get_property $port arrival_min_$transition] - [get_property $driver arrival_min_$transition]}]
                    puts $stream [format "%s %s late %s %.2f %.2f" $edge $name $transition $late $late_wire]
                    puts $stream [format "%s %s early %s %.2f %.2f" $edge $name $transition $early $early_wire]
                }
            }
        }
    }
}

set stream [open $::env(CHECK_REPORT) w]
puts $stream "corner $corner"
puts $stream "load_ff $load"
puts $stream "transition_ps 0"
measure $stream $sample input
unset_timing_derate
measure $stream $sample output
close $stream
