# kvc_wide functional mode, 1.0625 GHz at SS as the base grade (ps, fF)

create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]

# Drivers, loads and derates as in every other design, with kvc_wide's macros (ps, fF)
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their arcs take 10% both ways. Their setup and hold
# checks grow by 10% at both ends, because an early derate under 1 would shrink the hold check.
foreach macro {fakeram7_256x256 fakeram7_256x32} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -early 1.10 -cell_check [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_check [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West edge, attention block stream
set west_inputs [get_ports {in_valid in_data[*] in_tag[*]}]
set_input_delay {*}$outside -max 375 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
# Tag bit 11 is read by nothing (the interface leaves it unused). The timer counts an unloaded
# input whose delay names a reference pin as an untimed end, so that bit counts from the clock alone.
set_input_delay -clock clk -max 375 [get_ports {in_tag[11]}]
set_input_delay -clock clk -min 0 [get_ports {in_tag[11]}]
set_output_delay {*}$outside -max 375 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# East edge, NoC write stream and interrupt
set east_outputs [get_ports {out_valid out_data[*] out_addr[*] irq_ring_low}]
set_input_delay {*}$outside -max 470 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set_output_delay {*}$outside -max 470 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# Test ports
set test_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 470 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 470 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Reset
# rst_n is asynchronous to clk and reaches only the first flop of kvc_reset_sync. The zero input
# delay only anchors the bound below, because the timer counts an input without one as an
# unconstrained endpoint.
set_input_delay 0 -clock clk [get_ports rst_n]
# The wire from rst_n to the synchronizer is bounded to the 470 ps that the other ports leave
# outside, measured from the pin.
set_max_delay 470 -ignore_clock_latency -from [get_ports rst_n]
# The second synchronizer flop takes up a late or early arrival, so rst_n has no hold check.
set_false_path -hold -from [get_ports rst_n]
