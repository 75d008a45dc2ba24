kvc_compact revision A1, made in the metal layers
=================================================

Release 1.6 makes revision A1 of kvc_compact on release 1.5's routed layout (revision A0, GDS 53fc38ad…), whose base layers are taken as made. A1 raises ``irq_ring_low`` while the free ring holds at most RING_LOW pages (doc/interface.rst, Inclusive ring-low level). The fix is planned in doc/plan.rst (Revision A1 of kvc_compact), reviewed in doc/design_review.rst (E1 to E9), and its mask change is summed up in doc/revision_a1.rst.

.. image:: ../doc/kvc_compact_a1_layout.png
   :alt: routed kvc_compact_a1, the fix's new wires in red and its spare gates framed
   :width: 240

Run 47, the ECO stage
---------------------

The stage starts from A0's saved database, whose GDS it checks against 53fc38ad…, and rebuilds from committed files with ``make a1-gds``. The cache of this session held no build, so the compact was first laid out again from its sources, and its GDS came out as 53fc38ad… (3 minutes 43 seconds).

``make a1-estimate`` timed A0 and A0 with the fix's netlist change on placement estimates before any route was drawn. The fix paths kept at least +498.6 ps of setup at SS and +59.8 ps of hold at FF, and the loaded count bits at least +156.2 ps of setup (doc/plan.rst, Places, wire and timing).

The netlist step took dont_touch off the 16 used gates and their five tie nets, moved their inputs from the tie nets onto the fix's nets and the register's D onto ``a1_ring_low_next``, and removed the wiring of the 22 nets to be routed whole. The scratch session read that DEF, held 30,830 nets as special wiring, and routed 40 nets, 22 whole and 18 branches, on M2 to M4 with four threads:

::

    a1: 40 nets to route, 30830 nets held as special wiring
    [INFO GRT-0018] Total wirelength: 473 um
    Total wire length = 396 um.   (M2 54 um, M3 203 um, M4 138 um)
    [INFO LPN-0001] detailed_route: wall 17.99 s, cpu 13.02 s, peak 561 MB

The first trials of the route step failed in three ways, each mended before the stage was committed. A branch to the nearest cell pin of its net had no access point (DRT-0073), since the held wiring shuts the pin in, so a branch now joins a 144 nm piece of the net's nearest segment. A branch to a whole segment ran along it, which the wiring check read as 28 overlaps, so the rest of the segment stays held and the branch must land by a via. The router then still drew patches inside the piece, which the splice leaves out (36 shapes), since the old segment holds that metal.

The scratch session ends with 79 markers, which it does not judge. All but two pair a branch with its own net, whose segment is cut for the branch's pin, and the two others sit at cut ends (doc/design_review.rst, E6). The splice put the routes into a copy of A0's DEF, after checking that every section but NETS and every net outside the fix equals A0's:

::

    splice: 22 nets routed whole, 18 branches on 18 nets, 16 nets added, 30889 nets in all,
            36 branch shapes within their pins left out

The finish step read the spliced DEF as the final database. The router's own check of the whole layout found 0 violations and the wiring check 0 faults, and the flow's timing gave +103.2 ps setup at SS and +8.2 ps hold at FF, A0's own figures. A second run of the stage, after an edit of a fault's code path, gave a spliced DEF with the same checksum (a3647a80…), and the GDS is 031e757d….

``make a1-changed-layers`` compared A0's and A1's GDS mask by mask. Six masks changed, V1, M2, V2, M3, V3 and M4, and every other layer is equal, M1 and V4 to M9 among them (doc/revision_a1.rst gives the polygons). 13 of the die's 10 um windows hold a change, all between x = 70 and 110 um and y = 30 and 70 um. ``make a1-spares`` lists what the fix used and left in each group that it touched:

::

    spare_g12: used nand2 xnor2 xor2; left and2 ao21 buf inv inv2 nand3 nor2 nor3 oa21 or2
    spare_g13: used xor2; left and2 ao21 buf inv inv2 nand2 nand3 nor2 nor3 oa21 or2 xnor2
    spare_g15: used nand2 xnor2 xor2; left and2 ao21 buf flop inv inv2 nand3 nor2 nor3 oa21 or2
    spare_g19: used ao21 nand2 nor2 nor3 xnor2 xor2; left and2 buf inv inv2 nand3 oa21 or2
    spare_g23: used nand2 xnor2 xor2; left and2 ao21 buf inv inv2 nand3 nor2 nor3 oa21 or2
    41 groups: 5 with used cells, 36 untouched; 16 cells used, 537 left

The 36 other groups keep all their cells, and the 20 spare flops all stay on their chains with D tied. ``make a1-spares-bad`` failed as it must on a layout with ``spare_g13_xor2`` A left on its tie net.

Run 48, sign-off with ``--record``
-----------------------------------

``make a1-signoff A1_SIGNOFF_FLAGS=--record`` ran the whole sign-off of kvc_compact_a1 in 40 minutes, then the project's checks on its netlist and layout and its own equivalence proof:

::

    PASS  frozen       18 of 18 items passed
    PASS  equiv        6 of 6 items passed
    PASS  faults       3 of 3 items passed
    SIGNOFF PASS kvc_compact_a1: 31 passed; not applicable: antenna, levels, record
    reset_x netlist: PASS
    routed_figures: 6 passed, 0 failed
    checks: 4 passed, 0 failed
    [eqcheck] Verdict: EQUIVALENT (exit 0)

The frozen check found 0 cells added, removed, resized or moved and 40 nets rerouted, the 40 that the fix changes. Each fault was caught for its own reason:

::

    ring_low_exclusive    caught by bench: irq_ring_low is 0 with 16 pages in the ring and RING_LOW 16
    comparison_input_tied caught by equiv:registers: 1 of 7705 registers' next states differ from the
                          synthesised netlist: u_page_manager.ring_low_level
    cell_resized          caught by frozen:base_layers: spare_g26_inv (INVx1_ASAP7_75t_R gone),
                          spare_g26_inv (INVxp67_ASAP7_75t_R new at 94.5 75.06 R0)

runs/signoff.csv gained kvc_compact_a1's 20 rows, and no other row changed. ``make a1-paths`` timed the fix on sign-off's parasitics:

================================================  ================  ================
path                                              setup, SS         hold, FF
================================================  ================  ================
fix paths into the register, worst                +495.2 ps         +59.0 ps
old next state through the AO21's B               +316.0 ps         +67.2 ps
worst path through a loaded count bit             +157.6 ps         +26.1 ps
                                                  (_2313_)          (_0823_, to SI)
worst path through a RING_LOW bit                 +316.0 ps         +33.4 ps
whole block                                       +109.9 ps         +6.9 ps
================================================  ================  ================

The block's worst paths are A0's, a lane's sum-of-four adder at SS and a scan input of the value quantizer at FF:

::

    SS setup  +109.9 ps  g_lane[1].u_lane.square[32]$_DFF_P_ to g_lane[1].u_lane.distance[16]$_DFF_P_
    FF hold   +6.9 ps    g_lane[5].u_lane.centroid[3]$_DFF_P_ to u_value_quantizer.values_codes[108]$_DFF_P_/SI

==========================================  ==============================  ==============================
figure                                      A0, kvc_compact (run 43)        A1, kvc_compact_a1 (run 48)
==========================================  ==============================  ==============================
setup at SS, hold at FF                     +109.9 ps, +6.9 ps              +109.9 ps, +6.9 ps (goals +50, +4.0)
scan shift, setup at SS                     +6,553.5 ps                     +6,551.6 ps
power, energy per token-head at TT          45.93 mW, 11,063.6 pJ           45.93 mW, 11,063.7 pJ (limit 11,100)
static IR drop, worst rail                  1.41%                           1.41% (9.9 mV)
cells routed, synthesis of the RTL          28,521, 25,382                  28,521, 25,368
routed wire                                 232,914 um                      233,270 um
spare cells used, left                      none, 553                       16, 537
DRC, LVS                                    0 beyond the stock markers      0 beyond the stock markers, clean
==========================================  ==============================  ==============================

The synthesis of A1's RTL has 14 cells fewer than A0's, and sign-off's equivalence compares A1's routed netlist with it register by register. The routed wire grew by 356 um, close to the 360 um that the plan measured.

Run 49, each fault alone
------------------------

The review asked whether each fault can fail only for the reason it names (E8). In a worktree of its own, each wrong layout was built and judged with ``signoff run signoff/kvc_compact_a1.toml --only logic,layout,lvs``:

- ``make a1-fault-tie`` failed equivalence and the RTL comparison, both on ``u_page_manager.ring_low_level``, and passed frozen, placement, routing, grid, macros, structure, crossings, power, drop and LVS.
- ``make a1-fault-resized`` failed frozen on base_layers alone, and passed equivalence, the RTL comparison, routing, placement, LVS and the other logic and layout checks.

The first form of the third fault moved ``spare_g19_nor2`` before the routes, which the review found would also fail placement and routing. It was replaced before sign-off ran.

Run 50, DRC draws over the changed windows
------------------------------------------

Sign-off's DRC runs the flow's deck on 38 of the die's 187 windows of 10 um, drawn with a bias to those that hold more wires, and the changed wires are the only new shapes on the masks. Sign-off's own draw in run 48 covered 7 of the 13 windows that hold a change. Nine more draws, ``signoff run signoff/kvc_compact_a1.toml --only drc --seed N`` for N = 2 to 10, each with its own ``--out`` and five side by side, all passed with no marker beyond the stock rules (18,502 to 21,072 stock markers a draw, which are not judged). ``make a1-drc-windows`` with the ten draws' folders gives each changed window and the draws that covered it:

::

    window 7 4 (M2 V1 V2 M3 V3 M4): sign-off, seeds 2, 3, 5, 7, 9, 10
    window 7 5 (M2 V2 M3 V3 M4): seeds 5, 6, 8, 9
    window 7 6 (M2 V1 V2 M3 V3 M4): seeds 3, 4, 7, 8
    window 8 4 (M2 V1 V2 M3 V3 M4): seed 10
    window 8 5 (M2 V1 V2 M3 V3 M4): seeds 2, 4, 5, 6, 7, 8, 9, 10
    window 8 6 (M2 V2 M3 V3 M4): sign-off, seeds 2, 5, 6, 8
    window 9 3 (M2 V1 V2 M3 V3 M4): seeds 6, 8, 9, 10
    window 9 4 (M2 V2 M3 V3 M4): sign-off, seeds 2, 3, 6, 9
    window 9 5 (M2 V1 V2 M3 V3 M4): sign-off, seeds 2, 3, 5, 6, 7, 8
    window 9 6 (M3 V3 M4): sign-off, seeds 2, 7
    window 10 3 (M2 V1 V2 M3): sign-off, seeds 2, 3, 8, 10
    window 10 4 (M2 V2 M3 V3 M4): seeds 7, 8, 9, 10
    window 10 5 (M3 V3 M4): sign-off, seeds 3, 4, 9
    needed: 13 windows, 13 drawn, 0 not drawn

Every window that holds a changed wire was drawn at least once and found clean, window (8, 4) only by the tenth draw. It holds the cut end at (88.49, 47.99) that the review named, and the other cut end, at (71.12, 45.29), lies in window (7, 4). The ten draws covered 108 of the 187 windows together.

Run 51, views and package
-------------------------

``make a1-update-views`` committed A1's LEF and three timing views under views/kvc_compact_a1/, and sign-off's rebuilt check held them equal to a fresh build. The LEF's 610 pins equal A0's (``make pins-committed``), and 16 of its M3 obstructions differ from A0's. ``scripts/compare_views.py`` put five output arcs more than 0.5 ps from A0's at SS, out_addr[6] the most at +1.19 ps (doc/integration.rst gives them by port), and it failed as it must on a view with out_addr[6] taken out. ``make a1-handoff`` passed the arrival check 24 of 24 and the package timing check with every port within 0.0000 ps of the source constraints, whole block +103.20 ps setup at SS and +8.16 ps hold at FF. ``make a1-handoff-bad`` failed as it must on its damaged package and on its budget, pin and outside cases.

What was not checked
--------------------

- The deck checked 108 of the 187 windows over ten draws, all 13 that hold a change among them. The other 79 windows hold only A0's shapes, which release 1.5's draws judged in part, and were not checked on A1.
- The bench judges ``irq_ring_low`` once settled and does not test the one-cycle follow directly (doc/weaknesses.rst, Release 1.6).
- The scratch session's own markers are not judged. The router's check on the spliced layout stands in for them.
- The M1 mask rests on the project's own comparison of the two GDS files, since sign-off's frozen check cannot hold M1 while new VIA12 cuts land on it.
