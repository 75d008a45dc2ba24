# kvc_compact scan shift mode, 100 MHz as the base grade (ps, fF)

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift holds scan_en high, which also opens every clock gate. OpenSTA passes no rising edge through
# an ICG whose SE is held at 1, so the router's timer leaves the gated flops untimed in this mode,
# while sign-off times them.
set_case_analysis 1 [get_ports scan_en]
# rst_n stays high for the whole shift, and the synchronizer flops are off the chains
set_case_analysis 1 [get_ports rst_n]

source [file join [file dirname [info script]] kvc_boundary.tcl]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
