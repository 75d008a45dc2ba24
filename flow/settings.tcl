# Layout settings of kvc, by stage

set design kvc
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $platform_dir/lef/asap7sc7p5t_28_ $vt _1x_220121a.lef }]
set macro_masters {fakeram_256x128 fakeram7_256x32}
set macro_lefs [lmap master $macro_masters { string cat $platform_dir/lef/ $master .lef }]
set slow_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
        lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
foreach master $macro_masters {
    lappend slow_libs $platform_dir/lib/NLDM/$master.lib
}
set rc_script $platform_dir/setRC.tcl
set track_script $platform_dir/openRoad/make_tracks.tcl

# Floorplan
set core_utilization 0.46
set die_aspect 1.5
set core_margin 2.16
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set macro_halo 2.0
# A row piece narrower than this beside a macro gets no tap, so macros are flush with
# the core edge or leave at least this much row between their halo and the next edge.
set macro_min_row 14.0
set codebook_master fakeram_256x128
set codebook_pattern {u_codebook\\?\[([0-9]+)\\?\]}
set table_master fakeram7_256x32
# Table macros from west to east, by instance name
set table_patterns {*u_page_table* *u_free_ring*}

# Pins
set pin_layers_west_east {M4 M6}
set pin_layers_south {M5 M7}
set pin_corner_margin 2.0
# Ports from the south end of the edge (west, east) or from its west end (south)
set pins_west {in_data in_tag in_valid in_ready}
set pins_east {out_data out_addr out_valid out_ready irq_ring_low}
set pins_south_middle {rst_n clk scan_en}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Tap cells
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid (width, spacing, pitch, offset in um)
set rail_layers {M1 M2}
set strap_layers {M5 M6 M7 M8 M9}
set supply_pin_layer M9
set rail_width 0.018
set rail_pitch 0.54
set strap(M5) {0.12 0.072 5.4 0.3}
set strap(M6) {0.288 0.096 5.4 0.513}
# M6 and M8 both run east to west, so M7 carries a sparse set of straps between them.
set strap(M7) {0.544 0.5 21.6 1.0}
set strap(M8) {1.6 1.0 21.6 2.0}
set strap(M9) {1.6 1.0 21.6 2.0}
# Default via arrays above M6 break the cut spacing of V6 to V8
set cut_pitch(M6) {0.078 0.078}
set cut_pitch(M7) {0.078 0.078}
set cut_pitch(M8) {0.114 0.114}
# The kit's RC values leave M8 and M9 without resistance, which stops the drop analysis
set layer_resistance(M8) 8.4e-3
set layer_resistance(M9) 8.9e-3

# Scan
set scan_chains 16
set scan_twins {
    DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
set scan_data_pin SI
set scan_enable_pin SE
set scan_output_pin QN
# kvc_reset_sync keeps its two flops off the chains
set scan_exclude_pattern *reset_sync*
set scan_exclude_count 2
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 24
set scan_out_buffer BUFx2_ASAP7_75t_R
# scan_en is kept out of timing-driven placement. No mode times it, since it is constant in both, so
# a buffer that placement puts on it is never sized for its loads: an INVx1 there drove eleven clock
# gates' SE pins at 324 ps of slew at SS.
set scan_enable_kept_in_placement 1

# Global and detailed placement
set place_density 0.60
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
# kvc repairs setup only after the clock tree
set place_repair_setup 0
# Input ports are buffered with the kit's slowest delay cell, which the pattern above otherwise bars
set input_buffer HB4xp67_ASAP7_75t_R
# kvc has no spare cells
set place_spare_cells 0

# Regions for global placement, as lane and boxes {x0 y0 x1 y1} in um, and the argmin tree's boxes
# (flow/lane_regions.tcl). kvc places its lanes without them.
set lane_regions {}
set argmin_tree_region {}

# Reports
# Static drop estimate at SS, with the macro power of the specification in W
set slow_supply 0.63
set macro_power {fakeram_256x128 0.003 fakeram7_256x32 0.001}
set lane_pattern {*u_lane*}
set tree_pattern {*u_argmin_tree*}
set report_paths 5

# Corners
# The macros have a typical view only, which stands in at every corner.
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
set typical_libs [lmap lib $slow_libs { string map {_SS_ _TT_} $lib }]

# Clock tree
set clock_port clk
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_wire_layer M5
set clock_max_skew 30
# Each macro clock pin gets a buffer of its own on the first net up its branch from which it is
# clocked this much (ps, at SS) before the registers' mean clock arrival
set macro_clock_pin clk
set macro_clock_advance 30

# Timing repair (ps)
# Hold is first repaired on global routes, whose estimates came within 2 ps of extraction at the
# worst end; the ECO stage repairs what is left on extracted wires.
set setup_margin 10
set hold_margin 5
set cts_repair_setup 1

# Global route
set route_adjustment 0.25
# Layers whose capacity is cut by another share than route_adjustment
set route_layer_adjustments {}

# Detailed route
# M8 and M9 carry the supply straps alone.
set route_bottom_layer M2
set route_top_layer M7

# ECO and hand-off
set rcx_rules $platform_dir/rcx_patterns.rules
# Cut resistance in ohms, from the platform's via RC. The technology LEF gives the cuts none, so
# extraction would otherwise count every via as a short. V9 joins only the supply straps.
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
set eco_hold_margin 5
set fill_cells [concat {*}[lmap flavour {R L SL} { list FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour }]]

# Speed grade
# Another grade's file sets only what differs from the base grade's settings above.
if {[info exists ::env(FLOW_GRADE_SETTINGS)] && $::env(FLOW_GRADE_SETTINGS) ne ""} {
    source $::env(FLOW_GRADE_SETTINGS)
}
