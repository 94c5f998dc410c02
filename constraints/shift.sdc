# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Shift mode: the scan flops take SI, and the clock gates are held open.
set_case_analysis 1 [get_ports scan_en]

# DRIVE AND LOAD
# Inputs, clk included, are driven by the kit's BUFx4, and every output drives 10 fF.
set port_driver BUFx4_ASAP7_75t_L
set port_load 10
set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set_load $port_load [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The macros have a typical view only, so they take 10%.
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# WEST EDGE: ingress stream and credit return
set west_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tuser* s_axis_tlast s_axis_tvalid}]
set west_outputs [get_ports {s_axis_tready crd_*}]
set_input_delay {*}$outside -max 400 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 400 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# EAST EDGE: lanes and connection control
set east_inputs [get_ports {lane*_tready lane*_ack lane*_nak lane*_up conn*_opened conn*_rejected conn*_closed}]
set east_outputs [get_ports {lane*_tdata* lane*_tvalid lane*_tlast lane_reset conn*_open conn*_close conn*_dest*}]
set_input_delay {*}$outside -max 578 $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max 578 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# SOUTH EDGE: scan
set_input_delay {*}$outside -max 400 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 400 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# SOUTH EDGE: reset
# rst_n is asynchronous at the pin and enters the two-flop synchronizer in shift mode as in func, so it
# has no clocked budget. The chains load the reset tree in shift, and no path from rst_n skips the
# synchronizer. The bound keeps its wire short, and hold means nothing for it.
set_max_delay 600 -ignore_clock_latency -from [get_ports rst_n]
# Hold is not checked on the asynchronous reset pin, for the reason above.
set_false_path -hold -from [get_ports rst_n]
