Release 1.1.1 at the fast grade's clock
=======================================

Before planning kvc_fast we timed the routed layout of release 1.1.1 with the fast grade's functional constraints (800 ps, 319 ps outside on the west edge and 400 ps on the east edge). This is run 22. It shows how far each pipeline stage of the base grade's implementation lies from the new clock, and nothing in the layout was changed.

The database is build/final/kvc.odb with the flow's own extracted parasitics (build/final/kvc.spef), from a fresh ``make gds`` of kvc in the main checkout at 4cdeef0. Its GDS has the SHA-256 10f914ea…, release 1.1.1's, so the layout is the released one. The stage report times the ends of each stage at SS with propagated clocks, the 28 ps setup uncertainty and the 5% derate. The second command uses kvc's own constraints and gives the same stages at 941 ps::

    make stage-slacks STAGES_SDC=constraints/kvc_fast_func.sdc STAGES_NAME=release_1.1.1_at_800ps
    make stage-slacks STAGES_NAME=release_1.1.1_at_941ps

The reports are build/stages/release_1.1.1_at_800ps.txt and build/stages/release_1.1.1_at_941ps.txt. Slacks are worst setup slacks in ps.

=====  ==============================================  ======  ==========  ==========
edge   stage                                           ends    941 ps      800 ps
=====  ==============================================  ======  ==========  ==========
0      west inputs to their first registers and gates  23,805  +93.9       +8.9
1      to the parser, key register and sequencer       1,746   +166.7      +25.7
2      to the codebook macros                          552     +468.1      +327.1
3      codebook read data to the centroid registers    512     +653.5      +512.5
4      lane difference (magnitude registers)           512     +85.8       -55.2
5      lane square (square registers)                  1,024   +64.4       -76.6
6      lane sum of four (distance registers)           288     +41.5       -99.5
7      lanes to the tree inputs                        288     +709.5      +568.5
8      argmin tree, 16 to 4                            80      +97.5       -43.5
9      argmin tree, 4 to 1                             22      +91.8       -49.2
10     running minimum                                 32      +230.6      +89.6
\      value quantizer                                 404     +157.9      +16.9
\      page manager registers                          327     +72.3       -68.7
\      to the table macros                             84      +189.1      +48.1
\      table read data                                 23,805  +685.9      +544.9
\      output packer registers                         2,450   +72.4       -68.6
267    east outputs and irq_ring_low                   298     +93.4       +22.4
\      in_ready                                        1       +189.8      +104.8
\      out_ready to its registers and gates            23,805  +96.1       +25.1
=====  ==============================================  ======  ==========  ==========

Every stage inside the block lost exactly 141 ps, the difference of the two periods. The west ports lost 85 ps and the east ports 71 ps, because the fast constraints also take 56 ps and 70 ps off the delay outside the block. The paths are those of the released layout, and the whole difference comes from the clock. The stages that miss at 800 ps, from the report::

    4      lane difference (magnitude registers)    512   -55.2  u_key_register.subvector[16]$_DFF_P_/QN to g_lane[8].u_lane.magnitude[23]$_DFF_P_/D
    5      lane square (square registers)          1024   -76.6  g_lane[1].u_lane.magnitude[25]$_DFF_P_/QN to g_lane[1].u_lane.square[63]$_DFF_P_/D
    6      lane sum of four (distance registers)    288   -99.5  g_lane[1].u_lane.square[32]$_DFF_P_/QN to g_lane[1].u_lane.distance[16]$_DFF_P_/D
    8      argmin tree, 16 to 4                      80   -43.5  u_argmin_tree.distance[38]$_DFF_P_/QN to u_argmin_tree.quad_distance[11]$_DFF_P_/D
    9      argmin tree, 4 to 1                       22   -49.2  u_argmin_tree.quad_distance[57]$_DFF_P_/QN to u_argmin_tree.min_lane[0]$_DFF_P_/D
    -      page manager registers                   327   -68.7  u_page_manager.malformed_count[1]$_DFFE_PP_/QN to u_page_manager.malformed_count[13]$_DFFE_PP_/D
    -      output packer registers                 2450   -68.6  u_page_manager.ring_available$_DFF_P_/QN to u_output_packer.g_entry[0].page_address[39]$_DFF_P_/D

    worst setup slack -99.5 ps, extracted, clocks propagated

The 800 ps column had been measured once before with the same command, and all 19 figures agree to the 0.1 ps. The out_ready row then reached the registers alone (+165.2 ps). The stage report now ends a port's paths on the clock gates' enables too, and out_ready's worst path runs to the enable of the packer's skid gate, with +25.1 ps at 800 ps and +96.1 ps at 941 ps. At 941 ps the sum-of-four stage gives +41.5 ps, as the release notes record for the inside of a lane. The lane-to-tree stage gives +709.5 ps and the tree's 4-to-1 stage +91.8 ps on the same paths for which the release notes give +709.6 and +92.0 ps from run 18.

Decision
--------

Seven stages miss at 800 ps: the lane sum of four by 99.5 ps, the lane square by 76.6 ps, the page manager by 68.7 ps, the output packer by 68.6 ps, the lane difference by 55.2 ps and the two tree stages by 49.2 and 43.5 ps. Five more meet with less than 30 ps: the west inputs (+8.9), the stage into the parser, key register and sequencer (+25.7), the value quantizer (+16.9), the east outputs (+22.4) and out_ready (+25.1). The codebook stages, the table reads and the lane-to-tree wires keep over 300 ps.

Every miss is in a register-to-register stage, and none is over 100 ps, about an eighth of the period. kvc_fast keeps the RTL, so that its function, pipeline and latency stay those of release 1.1.1, and we close these stages in synthesis at maximum effort with LVT and SLVT logic and in layout with setup repair on placement estimates. These slacks are the basis of the fast grade's budgets in doc/plan.rst (Fast grade).

What was not checked
--------------------

- Only setup at SS in functional mode was timed. Hold at FF and the shift mode were not timed at 800 ps.
- The parasitics are the flow's own extraction, not sign-off's, and the report gives no total negative slack.
- The macro stages rest on the 10% derate of typical-only macro views and are estimates.
- This is kvc's layout, so it says what each stage must gain, not what kvc_fast reaches.
