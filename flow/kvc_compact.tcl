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

# Clock tree
# kvc builds its tree of BUFx12f alone. With the sustained workload at global route the compact's
# 449 clock buffers drew 2.82 mW, nearly all in leaf buffers that drive about 20 flops each, and the
# energy limit leaves no margin over kvc_eco's power (runs/compact_grade.rst). Smaller buffers
# beside it let the tree builder size each leaf by its load.
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}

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
# A flop in groups 0, 2, 4 and so on
set spare_flop_every 2
# Reach of a group at placement (um, Manhattan), shorter in the units where fixes are likeliest
set spare_reach 19
set spare_dense_units {u_output_packer u_page_manager u_input_parser u_sequencer}
set spare_dense_reach 14
# No standard cell may stand farther than this from the centre of its nearest group. The micron
# over the reach is left for legalization, which moves the groups' cells.
set spare_distance_limit 20
