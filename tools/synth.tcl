# kvc synthesis at SS: gatesyn tools/synth.tcl TOP OUT_DIR SDC RTL_FILES..., with LIBERTY_FILES set

lassign $argv top out sdc
set sources [lrange $argv 3 end]
file mkdir $out

set_thread_count 4

# Libraries, macros last
foreach library $::env(LIBERTY_FILES) {
    read_liberty $library
}

# Cells kept out. The platform bars the fractional-drive cells. Flops are the LVT DFFHQNx1 to x3
# only, because the layout swaps each for its SDFH scan twin, and DFFHQx4 and the flops with
# asynchronous controls have none. Scan flops come with that swap, and the design has no latches.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
    DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL}

# Registers as written, so that each flop of the RTL has its own cell of the same polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design, optimised flat and reported by unit
set_keep_hierarchy -all -across
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# An instantiated clock gate stays even where synthesis finds its enable constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# A speed grade may ask for more effort than the default
set effort medium
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
    set effort $::env(SYNTH_EFFORT)
}
synthesize -effort $effort -stages $out/stages

# Results
report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/$top.v
write_reference -findings $out/reference.found $out/reference.v
