# Layout settings of kvc_wide, kvc_compact with its codebook in two 256x256 macros, where they differ
# from kvc's (doc/plan.rst, Wide-codebook derivative). Everything that is not the macros, their
# places or the regions is the compact's.

# Macros
set macro_masters {fakeram7_256x256 fakeram7_256x32}
set macro_lefs [lmap master $macro_masters { string cat $platform_dir/lef/ $master .lef }]
set slow_libs [lmap lib $slow_libs { expr {[string match */fakeram_256x128.lib $lib] ? "$platform_dir/lib/NLDM/fakeram7_256x256.lib" : $lib} }]
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
set typical_libs [lmap lib $slow_libs { string map {_SS_ _TT_} $lib }]
set codebook_master fakeram7_256x256
set codebook_macro_count 2

# Floorplan
# The widest die that keeps the 1.5 aspect in steps of two sites and stays under 18,000 um2 is
# 109.512 by 164.268 um (17,989.3 um2). Its width is fixed, and the utilization follows from the netlist.
set fixed_die_width 109.512
# The starting utilization that the plan derives for that die, which the floorplan check holds
set core_utilization 0.652
# The codebook row reaches below the middle of the west and east edges, so their pins end under its halo.
set pins_below_codebook_halo 1

# Scan
# scan_en is kept out of timing-driven placement, so no buffer is left on it without loads.
set scan_enable_kept_in_placement 1

# Global placement
# Standard cells fill about half of the rows that the macros and halos leave. A target of 0.70
# leaves the placer room to keep the lanes next to their codebook pins and the tree between them.
set place_density 0.70

# Lane regions
# Boxes in um on the site and row grid, derived in doc/plan.rst (Wide-codebook derivative). Each lane's
# 32 centroid registers, the loads of its slice of the read port, have a box of their own beside that
# slice. The rest of lanes 4 to 7 and 12 to 15 stands in the channel above the argmin tree, and the rest
# of lanes 0 to 3 and 8 to 11 under the macros on either side of it. flow/kvc_wide_regions.tcl makes them.
set lane_regions {
    0  {{26.082 61.290 37.422 75.870}}
    1  {{26.082 46.710 37.422 61.290}}
    2  {{14.742 61.290 26.082 75.870}}
    3  {{14.742 46.710 26.082 61.290}}
    4  {{41.472 78.030 48.114 102.060}}
    5  {{48.114 78.030 54.756 102.060}}
    6  {{41.472 102.060 48.114 126.090}}
    7  {{48.114 102.060 54.756 126.090}}
    8  {{72.090 61.290 83.430 75.870}}
    9  {{72.090 46.710 83.430 61.290}}
    10 {{83.430 61.290 94.770 75.870}}
    11 {{83.430 46.710 94.770 61.290}}
    12 {{61.398 78.030 68.040 102.060}}
    13 {{54.756 78.030 61.398 102.060}}
    14 {{61.398 102.060 68.040 126.090}}
    15 {{54.756 102.060 61.398 126.090}}
}
set centroid_regions {
    0  {{37.422 78.030 41.472 82.620}}
    1  {{37.422 82.620 41.472 87.210}}
    2  {{37.422 87.210 41.472 91.800}}
    3  {{37.422 91.800 41.472 96.390}}
    4  {{37.422 96.390 41.472 100.980}}
    5  {{37.422 100.980 41.472 105.570}}
    6  {{37.422 105.570 41.472 110.160}}
    7  {{37.422 110.160 41.472 114.750}}
    8  {{68.040 78.030 72.090 82.620}}
    9  {{68.040 82.620 72.090 87.210}}
    10 {{68.040 87.210 72.090 91.800}}
    11 {{68.040 91.800 72.090 96.390}}
    12 {{68.040 96.390 72.090 100.980}}
    13 {{68.040 100.980 72.090 105.570}}
    14 {{68.040 105.570 72.090 110.160}}
    15 {{68.040 110.160 72.090 114.750}}
}
set argmin_tree_region {{37.422 61.290 72.090 75.870}}

# Spare cells
set place_spare_cells 1
# Gates of each group by kind, which names the instance (spare_g07_nand2 in group 7)
set spare_gates {
    inv INVx1_ASAP7_75t_R
    inv2 INVx1_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nand3 NAND3x1_ASAP7_75t_R
    nor2 NOR2x1_ASAP7_75t_R
    nor3 NOR3x1_ASAP7_75t_R
    and2 AND2x2_ASAP7_75t_R
    or2 OR2x2_ASAP7_75t_R
    xor2 XOR2x1_ASAP7_75t_R
    xnor2 XNOR2x1_ASAP7_75t_R
    ao21 AO21x1_ASAP7_75t_R
    oa21 OA21x2_ASAP7_75t_R
    buf BUFx4f_ASAP7_75t_R
}
set spare_tie_master TIELOx1_ASAP7_75t_R
# LVT, as the design's own registers are, so that a register added by a fix keeps its stage's budget
set spare_flop_master SDFHx1_ASAP7_75t_L
# Reach of a group at placement (um, Manhattan), shorter in the units where fixes are likeliest and
# longer among the lanes and the argmin tree, whose adders a spare cannot join within the setup
# margin (doc/design_review.rst, D1)
set spare_reach 19
set spare_dense_units {u_output_packer u_page_manager u_input_parser u_sequencer}
set spare_dense_reach 14
set spare_sparse_units {g_lane u_argmin_tree}
set spare_sparse_reach 28
# Flops go in the groups that bring every cell outside the lanes and the tree within this reach.
set spare_flop_reach 30
# No standard cell may stand farther than this from the centre of its nearest group, or of its
# nearest group with a flop. The 2 um over each reach are left for legalization and for the buffers
# that the chain stitch and the tree place later, one of which stood 20.13 um from its group.
set spare_distance_limit 21
set spare_sparse_limit 30
set spare_flop_limit 32

# Clock tree
# kvc builds its tree of BUFx12f alone. With the sustained workload at global route the compact's
# 449 clock buffers drew 2.82 mW, nearly all in leaf buffers that drive about 20 flops each, and the
# energy limit leaves no margin over kvc_eco's power (runs/compact_grade.rst). Smaller buffers
# beside it let the tree builder size each leaf by its load.
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}

# Timing repair
# Setup repair after the tree also pads every end that misses hold on placement estimates, whatever
# its options, and those estimates put too much delay on the wires into the macros. In release 1.4
# that added 422 hold cells at 174 ends. The compact repairs setup from global routing on, as it
# does hold (runs/compact_hold.rst).
set cts_repair_setup 0
# A later metal-only fix in a control unit spends 35 to 60 ps of setup (doc/design_review.rst, D1),
# so sign-off must keep +50 ps. Extraction has given back about 10 ps over global routes.
set setup_margin 50
# Sign-off read the codebook write data from u_sequencer 3 ps worse on hold than the ECO stage's own
# extraction, +2.1 against +5.1 ps (runs/compact_signoff.rst), and the goal is +4.0 ps.
set eco_hold_margin 8
# The codebook's write data reaches both wide macros from one register on short wires across the
# channel, and with the macros clocked 30 ps ahead of the registers' mean, 268 of the 495 hold cells
# of the first routed layout padded wd_in (213 of them after extraction). Clocked 60 ps ahead, the
# trial layout needed none there and 185 in all, with setup at SS +71.0 ps on the flow's parasitics
# (runs/wide_floorplan.rst).
set macro_clock_advance 60

# Global route
# Over the table macros M6 is the only layer that runs east to west, and nets of the output packer
# and of the tables' own logic cross u_page_table on both sides of its pin rows. Those gcells have
# no pins to reach, so M6 keeps a smaller share back for detailed routing.
set route_layer_adjustments {M6 0.10}

# Reports
# Static drop estimate at SS with the macro power that the specification adds to each macro (W), as
# the compact's settings give it
set macro_power {fakeram7_256x256 0.009 fakeram7_256x32 0.001}
