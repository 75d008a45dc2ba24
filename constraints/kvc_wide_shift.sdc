# kvc_wide scan shift mode, 100 MHz as the base grade (ps, fF)

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift holds scan_en high, which also opens every clock gate. OpenSTA passes no rising edge through
# an ICG whose SE is held at 1, so the router's timer leaves the gated flops untimed in this mode,
# while sign-off times them.
set_case_analysis 1 [get_ports scan_en]
# rst_n stays high for the whole shift, and the synchronizer flops are off the chains
set_case_analysis 1 [get_ports rst_n]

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

# Every port
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
