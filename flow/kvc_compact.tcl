# Layout settings of kvc_compact, the base grade's clock and release 1.2's function in an outline of
# at most 18,000 um2, where they differ from kvc's (doc/plan.rst, Compact derivative)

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
# Boxes in um on the site and row grid, derived in doc/plan.rst (Lane regions). Each lane stands beside
# the slice of its macro's read port that feeds it, and the argmin tree between the channels' feet.
set lane_regions {
    0  {{11.178 56.430 20.898 75.870}}
    1  {{20.898 64.530 28.458 88.560}}
    2  {{20.898 88.560 28.458 112.590}}
    3  {{20.898 112.590 28.458 136.620}}
    4  {{36.018 56.430 45.738 75.870}}
    5  {{28.458 64.530 36.018 88.560}}
    6  {{28.458 88.560 36.018 112.590}}
    7  {{28.458 112.590 36.018 136.620}}
    8  {{63.774 56.430 73.494 75.870}}
    9  {{73.494 64.530 81.054 88.560}}
    10 {{73.494 88.560 81.054 112.590}}
    11 {{73.494 112.590 81.054 136.620}}
    12 {{88.614 56.430 98.334 75.870}}
    13 {{81.054 64.530 88.614 88.560}}
    14 {{81.054 88.560 88.614 112.590}}
    15 {{81.054 112.590 88.614 136.620}}
}
set argmin_tree_region {{45.738 56.430 63.774 75.870} {36.018 45.630 73.494 56.430}}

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
# With the parser's mend the leaves aimed at the libraries' 37.5 ps, and the tree took 654 buffers
# (582 leaves) where release 1.5's had 490 at 42.3 ps. Its 2.63 mW took the energy to 11,112 pJ
# against the limit of 11,100 pJ (runs/release_1_8.rst). kvc_wide's tree reached 45.0 ps with 501
# buffers and met hold, so the leaves aim at 45 ps.
set clock_leaf_slew 45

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
# With the macros clocked 30 ps ahead of the registers' mean, 259 of the 457 hold cells of the layout
# with the parser's mend padded the macros' inputs, and their power took the energy to 11,105 pJ
# against the limit of 11,100 pJ. The worst setup into a macro input had +154 ps to spare, so the
# macros are clocked 60 ps ahead, as in kvc_wide.
set macro_clock_advance 60

# Global route
# Over the table macros M6 is the only layer that runs east to west, and nets of the output packer
# and of the tables' own logic cross u_page_table on both sides of its pin rows. Those gcells have
# no pins to reach, so M6 keeps a smaller share back for detailed routing.
set route_layer_adjustments {M6 0.10}

