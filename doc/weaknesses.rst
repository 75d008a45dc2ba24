Known weaknesses
================

Eranthis-KVC has six blocks: kvc, kvc_eco, kvc_fast, kvc_compact, its revision A1 kvc_compact_a1, and kvc_wide. Release 1.8 laid every one out again with the input parser's mend, and runs 61, 63, 64, 68, 69 and 70 signed off kvc_fast, kvc, kvc_wide, kvc_eco, kvc_compact and kvc_compact_a1 with ``--record``. None of the weaknesses below fails a check of the sign-off command, and the one project check that fails is listed under Release 1.7. Each is listed under the release that brought it and holds for kvc and kvc_eco unless another design is named. The release notes give each in full in the release that left it.

Release 1.1.1
-------------

These hold for kvc and for kvc_eco, which is kvc's routed layout with the readback ECO.

- kvc has +3.5 ps of hold at FF at sign-off (run 63), at the write data of a codebook macro, against +5.3 ps for the whole block in the flow's own timing, so the margin is small. Its layout needs 254 hold-repair cells (126 in release 1.1.1), 85 of them at SRAM macro inputs, whose hold rests on typical-only views.
- Hold on global routes is repaired in a session that reads the slow and fast libraries, whose fast delays of some cells (FAx1) were off by up to 5 ps in run 7 and were not measured again. The ECO after routing repairs what is left.
- The macros' own clock buffers are hung by placement estimates to arrive 30 ps (SS) before the registers' mean. On release 1.1's layout (run 12) the routed macros arrived 16 to 67 ps before it in the flow's timing, and this was not measured again.
- The clear of review case S3 that overtakes an earlier token-head could not be planted as one slip, so the listed fault lets a register write overtake instead.
- DRC is judged on 52 of the die's 260 windows. Power and IR drop rest on typical-only macro views and are estimates.
- The design has about half the 50,000 cells of the requirements (25,283 after synthesis in run 63), and no logic was added to reach a size.
- kvc's package names one reference register, ``u_output_packer.g_entry[1].g_index[3].subvector_index[3]``, picked with SS and FF loaded together. Timed one corner a session, as sign-off times, the source constraints pick a register at each corner, and the package's output slacks differ from theirs by −1.8 to +32.1 ps (setup, SS) and −6.6 to +16.6 ps (hold, FF), its input slacks by 1.7 ps at most. These were measured by ``make handoff`` on release 1.8's layout and are not judged.
- Output budgets take clock reconvergence credit that a top's registers do not share, 11.21 ps at SS and 6.51 to 9.83 ps at FF in the package timing of the same hand-off (Integration notes, Port budgets).
- On sign-off's own parasitics the package's budgets lay up to 0.16 ps (setup) and 0.18 ps (hold) from the source constraints' in runs 15, 16 and 18. ``make handoff-signoff-spef`` was not run on release 1.8's layouts, so this was not measured again.
- The arrival check's sums of the SS view's arcs and the budgets are not a bound on inputs. In the release 1.8 hand-off they left 14.0 ps (west) and 8.6 ps (east) more margin at the worst input than the package's path timing, and 17.3 ps (west) and 21.4 ps (east) less at the worst output (Integration notes, Port budgets).
- The paging protocol models were checked for stuck and stutter states, not for liveness, and not at the full 8-beat size.

Release 1.2
-----------

These hold for kvc_eco alone.

- In release 1.2's ECO the scope check misses one of a bit's two registers left off the list, which the register proof catches.
- Sign-off drew no mutant in the readback lines (run 68). The router rewired 30 nets whose pins did not change, three of them branches of ``scan_en``, and kvc_eco's package names another reference register.

Release 1.3
-----------

- kvc_fast has +4.0 ps of hold at FF at sign-off (run 61), at the scan input of the parser register ``u_input_parser.beat_data[205]``. Its layout needs 361 hold-repair cells, 51 of them at SRAM macro inputs, whose hold rests on typical-only views.
- The package's arrival check takes each mode's period and the port budgets from the grade's source constraints, so it no longer holds them against the plan's figures on its own.

Release 1.4
-----------

These hold for kvc_compact alone (runs/compact_grade.rst). Release 1.5 fixed three others of release 1.4: the 422 hold cells of the tree stage, the lanes that spilled out of their channels, and the overflow over u_page_table (runs/compact_hold.rst, runs/compact_lanes.rst).

- The placement report's drop estimate, scaled by kvc's ratio to sign-off, does not carry between layouts (kvc_fast's sign-off drop was 1.6 times its prediction), so the compact's grid was judged by sign-off's drop check on its routed layout (1.46% in run 69).
- LVT (37.9%) and SLVT (5.4%, run 69) cells stand where synthesis and repair put them. Power recovery by slack on the global routes resized no cell (run 26), and no other swap to RVT on paths with slack was tried.

Release 1.5
-----------

These hold for kvc_compact alone (runs/compact_signoff.rst). Their figures are from its sign-off of release 1.8, run 69, where no other run is named.

- Its energy is 11,038.5 pJ a token-head against a limit of 11,100 pJ, 0.6% under it, and rests on typical-only macro views. Runs 62 and 66 failed the limit with 11,105 and 11,112 pJ on the layouts before (Release 1.8: the parser's admission mend in all six designs). The 21 spare flops take about 9 pJ of it (Eranthis-KVC plan, Spare cells).
- The macros are clocked 60 ps ahead of the registers' mean, where kvc's are 30 ps ahead, to keep hold cells off their inputs, and the writes into them lose those 30 ps of setup. The clock leaves aim at 45 ps, not the libraries' 37.5 ps, to save clock power, and the flow's tree has 22.4 ps of skew where the leaves at 37.5 ps gave 15.2 ps.
- A spare cannot join the lanes' sum-of-four adders within the setup margin: behind their FAx1 outputs a spare cost 106 to 162 ps in the review's timing (doc/design_review.rst, D1). A fix there is a placement change. No trial fix was made with the spares, and the script that would time the nearest spare at the worst ends was not written.
- The 623 spare cells are 2.2% of the 28,461 routed cells in 43 groups, above the 1.5% first aimed at, because the control units' 14 um reach sets the number of groups.
- The 21 spare flops sit on the scan chains and always capture 0, so 21 chain positions carry no test of the logic.
- The spare check measures standard cells against the distance rules. The spare step also measures the port and macro pins, at global placement only.
- 37.0% of the lane area stands below the codebook row, not the half first planned, because the slice 1 lanes would stand too far below their pins there. The lane regions hold only through global placement, since the router's detailed placer keeps every other cell out of a region of any type, which pushed the clock tree out and raised its skew to 100.7 ps. After legalization in release 1.5, 73 lane and tree cells stood up to 7.3 um outside their boxes, and this was not measured again.
- The lane-to-tree nets are longer (96.1 um at the longest against 42.5 um in release 1.4), since the tree stands between the channels' feet, and the longest connection, 122.9 um, lies beyond the 60 to 120 um planned. Their worst slack is +620.5 ps against release 1.4's +686.9 ps, and the routed wire (230,026 um) is 7.2% longer than release 1.4's.
- The router's setup repair pads every end that misses hold, whatever its options (run 31). The compact therefore repairs setup only from global routing on, as kvc_wide does. kvc and kvc_fast still repair setup in the tree stage, and the hold cells that it adds there were not counted on release 1.8's layouts.
- Global routing holds back 10% of M6 in the compact against 25% on the other layers. The detailed router finished with no violation, but the smaller reserve has been routed on this layout alone.
- Sign-off reads the block's hold at FF as +6.7 ps, at the scan input of ``u_sequencer.macro_write_data[233]``, where the flow's own extraction gives +8.1 ps. In run 42 it read the codebooks' write data about 3 ps worse than the ECO stage did.

Release 1.6
-----------

These hold for kvc_compact_a1 alone (runs/compact_a1.rst). The weaknesses of kvc_compact in release 1.5 hold for it too, since its cells, places, clock tree and chains are kvc_compact's.

- Sign-off's DRC draws 38 of the 187 windows of 10 um a run. On release 1.8's A1, 12 windows hold a changed wire (make a1-changed-layers). Run 70's draw covered 6 of them, and 14 more draws (``signoff run signoff/kvc_compact_a1.toml --only drc --seed N``, N = 2 to 15) covered 11 with no marker beyond the stock rules (make a1-drc-windows). Window (8, 3), which holds changed M2, V2, M3, V3 and M4, was drawn by none of the 15, so its changed wires have not been checked by DRC.
- The abstract has A0's pins, outline and supply pins, but 46 of its obstruction rectangles on M3 and M4 differ from A0's, where the fix's wires run, because the views write the routed metal as obstructions shape by shape. A top that took A0's LEF must take A1's.
- The bench judges ``irq_ring_low`` once the ring and RING_LOW have settled, as the locked bench does, so it does not test the one-cycle follow of a push, a pop or a write directly. RING_LOW 511 has none of the counts 510 to 512, so the counts 255 and 256 stand in for it, and those checks pass under either rule.
- The scratch route ends with 126 markers of its own, at the cut pieces of branched nets, and does not judge them. The router's check on the spliced layout, where each branch joins its net again, finds 0 violations and no wiring fault. When A1 was made on the compact's layout with its macros clocked 60 ps ahead, that check found 5 violations on M3 and V3 between two branches, which the scratch route had marked among its own (Release 1.8: the parser's admission mend in all six designs, Revision A1 on kvc_compact's new layout).
- Sign-off's frozen check counts a via on both of its metals, so M1 is not in its list of held layers, though every new VIA12 lands inside a cell pin and the M1 mask does not change (make a1-changed-layers). That rests on the project's own comparison of the two GDS files.
- The fix's slack was planned on placement estimates and then timed on sign-off's parasitics in release 1.6 (fix paths at least +495.2 ps at SS and +59.0 ps at FF, run 48). The loaded count bits lost up to 50 ps of setup there and kept at least +157.6 ps. These paths were not timed apart on release 1.8's A1.
- The project's spare check holds every spare tied and dont_touch, so it does not run on A1. make a1-spares counts what A1 uses and leaves instead, 16 cells used and 564 left in 43 groups.
- The energy is 11,038.5 pJ a token-head (run 70), 61.5 pJ under the limit, on typical-only macro views, as for A0.

Release 1.7
-----------

These hold for kvc_wide (kvc_wide floorplan and closure, kvc_wide sign-off and hand-off). kvc_wide shares its function, constraints and pins with kvc_compact and kvc_compact_a1, and the weaknesses of those that are about function, constraints and pins hold for it too.

- Release 1.8's sign-offs ran with ``--record`` on the working builds. The release run (make signoff SIGNOFF_FLAGS=--release from a clean checkout, six designs) has not been made since release 1.6's run 52, so kvc_wide has never had one.
- make wide-check-spares-routed fails. One clock-tree buffer, clkbuf_leaf_51_clk, stands 34.14 um from group 32, the nearest group with a spare flop, against a limit of 32 um. The check of the placed layout passes, with every cell at most 19.92 um from a group (limit 21 um) and 29.65 um from a group with a flop (limit 32 um). On release 1.7's layout two spare groups stood in centroid boxes (Design review), and release 1.8's layout was not checked for this.
- The macros are clocked 60 ps ahead of the registers' mean, where kvc's are 30 ps ahead, to keep hold cells off the write data, and the writes into them lose those 30 ps of setup. Setup at SS is +90.6 ps (run 64), and the lanes' square stage binds, not the macro paths.
- The energy is 11,071.3 pJ a token-head (run 64), 28.7 pJ under the limit, on typical-only macro views and the locked macro powers.
- The centroid registers stand in boxes beside their read pins, so the read data is short and the wire moves to the registers' outputs, inside the lanes' first stage. On release 1.7's layout (run 57) the read data measured 4.3 um on average and 7.3 um at the longest, and the outputs ran up to about 45 um to the rest of lanes 3 and 11. These were not measured again.
- On release 1.7's global routes (run 57) the west pin edge carried the channel's vertical wiring on M3, M5 and M7 (12 gcells over capacity on M3 for wires alone, 125% at the worst), where the east edge had none over, and the three DRC draws of runs 57 and 58 covered 15 of the 36 windows at the pin edges. Neither was measured again. Release 1.8's layout routed with no violation, and its sign-off drew 38 of the die's 187 windows in one draw (run 64).
- The congestion map counts a fresh global route of the saved stage, not the routes after incremental repair, and counts pin and via patches as tracks, so M2 and M3 read high against the router's own table.
- The compact's floorplan check expects four codebook macros and does not run on kvc_wide. The frozen check holds its ports, pins, pin order and outline to the compact's, and sign-off's macro and placement checks hold the macros.
- The frozen check reads the compact's DEF only with the compact's codebook macro named in signoff/kvc_wide.toml, which kvc_wide does not place.
- Sign-off allows twelve bench runs, so the reset-during-a-load case runs at the end of the reset run. Sign-off does not judge a bench fault's ``says``, so the pairs-swapped fault's word, indices, is checked by reading. The bench does not test a codebook beat that transfers at the edge that enters reset.
- The bench that sign-off runs is built at 16 lanes. make wide-bench-lanes8 runs the 8-lane build by hand and is not in CI.

