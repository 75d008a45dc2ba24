kvc_compact with spare cells, signed off
========================================

Release 1.5 lays kvc_compact out again with spare cells (doc/plan.rst, Spare cells), lane regions (Lane regions), setup repair from global routing on and a smaller M6 reserve at global routing (runs/compact_hold.rst). Its function, clock, outline, pins and limits are release 1.4's. Run 42 was the first layout with all four, and run 43, after the review's fixes (doc/design_review.rst, D1 to D8), is the release's layout, signed off with ``--record``.

.. image:: ../doc/kvc_compact_layout.png
   :alt: routed kvc_compact with spare cells, codebook macros along the north edge, table macros at the south-east corner
   :width: 240

Run 42, the first layout with spares and lane regions
-----------------------------------------------------

The spare step placed 42 groups (609 cells, 21 flops in the even-numbered groups). Global routing ended with no overflow, and after repair setup was +67.4 ps at SS and hold +5.2 ps at FF, with 152 hold cells. The tree stage added none. Detailed routing finished with 0 violations, and the ECO stage added 17 hold cells. ``make compact-signoff SIGNOFF_FLAGS=--record`` then failed one item:

::

    FAIL  goals        7 of 8 items passed, 0 s
            fail hold_slack_ns: 0.002071 (at least 0.004)

The worst hold end was u_codebook[1]'s write data from ``u_sequencer.macro_write_data[236]``, at +2.1 ps, where the ECO stage's own extraction had +5.1 ps after its repair. The compact's ECO hold margin is now 8 ps. Setup was +80.8 ps and the energy 11,071.8 pJ a token-head. The record of that run was not kept.

The first spare step also stalled. A control-unit cell that global placement left over u_codebook[3] could be reached from no row within 14 um, and the clustering kept adding groups for ten minutes until the run was stopped. Such a cell now counts at the nearest edge of the macro's halo inside the core, and a cell that no row spot can reach fails the step at once. The step takes seconds.

Run 43, the release's layout
----------------------------

The review's fixes changed the spare step (flops chosen by place, a 28 um reach among the lanes and tree) and the ECO hold margin. The step placed 41 groups and 20 flops, none of them among the lanes. Global routing ended with no overflow (its final congestion table reads 0 on every layer, and it wrote no congestion report), setup +91.5 ps and hold +5.2 ps after repair, with 156 hold cells. Detailed routing finished with 0 violations. The ECO stage added 35 hold cells. The flow's own timing of the routed layout gave +103.2 ps at SS and +8.2 ps at FF.

The spare check passed on the placed and the routed layout, and its two bad cases failed as they must:

::

    check_spares: 41 groups, cells by kind inv 41, inv2 41, nand2 41, nand3 41, nor2 41, nor3 41, and2 41,
    or2 41, xor2 41, xnor2 41, ao21 41, oa21 41, buf 41, tie 41, 20 flops on the chains, worst distance
    20.13 um from scan_en_1_171_buffer to group 23 (limit 21 um), lanes and tree 20.45 um from
    u_argmin_tree.quad_distance\[65\]$_DFF_P_ to group 23 (limit 30 um), to a flop 29.34 um from
    u_output_packer.out_addr\[25\]$_DFF_P_ to group 29 (limit 32 um)

The first reading of that check, with a 20 um rule, failed on that scan-enable buffer, which the chain stitch places after the groups. The rules now leave 2 um over each reach. ``make compact-equiv NETLIST=build/kvc_compact/final/kvc.v`` proved the routed netlists of runs 42 and 43, spares included, equal to the RTL with scan_en held at 0 (verdict EQUIVALENT, exit 0). Sign-off with ``--record``:

::

    SIGNOFF PASS kvc_compact: 30 passed; not applicable: frozen, antenna, levels, record
    reset_x netlist: 399 cycles checked from edge 2, 0 with an unknown control output
    routed_figures: 6 passed, 0 failed
    checks: 4 passed, 0 failed

Only kvc_compact's rows of runs/signoff.csv changed. The GDS is 53fc38ad…. ``make compact-route-power`` on its global routes gave 32.18 mW (clock tree 2.70 mW), against 32.19 mW for release 1.4's layout, 31.97 mW for run 41's lane regions alone and 32.22 mW for run 42.

==========================================  ==============================  ==============================
figure                                      release 1.4 (run 29)            release 1.5 (run 43)
==========================================  ==============================  ==============================
spare groups, cells                         none                            41 groups, 594 cells
spare cells by type                                                         82 INVx1, 41 each of NAND2x1,
                                                                            NAND3x1, NOR2x1, NOR3x1, AND2x2,
                                                                            OR2x2, XOR2x1, XNOR2x1, AO21x1,
                                                                            OA21x2, BUFx4f and TIELOx1,
                                                                            20 SDFHx1 (LVT)
spare area, leakage at TT                                                   67.07 um², 0.13 µW
hold-repair cells, tree stage               422                             0
hold-repair cells, global route and ECO     162 together                    156 and 35
hold-repair cells in all (limit 250)        584                             191 (SI 101, SRAM 86, other 4)
read-data nets, mean and longest, routed    12.8 um, 32.8 um                9.4 um, 19.2 um
global-route overflow                       1 track on 1 gcell edge         none
setup at SS, functional                     +104.1 ps                       +109.9 ps (goal +50)
hold at FF, functional                      +4.3 ps                         +6.9 ps (goal +4.0)
scan shift, setup at SS and hold at FF      +6,552.0 ps, +4.3 ps            +6,553.5 ps, +6.9 ps
power at TT, sustained workload             45.94 mW                        45.93 mW
of it macros, clock tree, leakage           32.08, 2.62, 0.81 mW            32.04, 2.59, 0.81 mW
energy per token-head at TT                 11,065.5 pJ                     11,063.6 pJ (limit 11,100)
static IR drop, worst rail                  1.46%                           1.41% (9.9 mV)
SLVT share, LVT share                       5.7%, 36.7%                     6.1%, 38.0%
lane-to-tree worst slack at SS              +686.9 ps                       +617.4 ps
longest lane-to-tree net                    42.5 um                         82.3 um
cells routed, standard-cell area            28,130, 4,973.5 um²             28,521, 5,009.5 um²
utilization routed, row density             67.17%, 53.68%                  67.38%, 54.07%
routed wire                                 214,552 um                      232,914 um
DRC                                         0 beyond the stock markers      0 beyond the stock markers
==========================================  ==============================  ==============================

The hold-repair cells of release 1.4 by stage are from ``make compact-hold-census`` on its layout, and those of release 1.5 from the same target on run 43's. The read-data lengths are ``make compact-lane-figures`` on the detailed routes. The worst paths at sign-off:

::

    SS setup  +109.9 ps  g_lane[1].u_lane.square[32]$_DFF_P_ to g_lane[1].u_lane.distance[16]$_DFF_P_
    FF hold   +6.9 ps    g_lane[5].u_lane.centroid[3]$_DFF_P_ to u_value_quantizer.values_codes[108]$_DFF_P_

The setup path is a lane's sum-of-four adder, where a spare cannot help (doc/design_review.rst, D1). The lane-to-tree nets are longer because the tree now stands between the channels' feet and the slice 3 lanes stand up the channels. Their slack fell by 69 ps and stays over 600 ps. The routed wire grew by 8.6% for the same reason.

Run 44, two more draws of DRC
------------------------------

Sign-off's DRC runs the flow's deck on 38 of the die's 187 windows of 10 um, drawn with a bias to those that hold more wires. Two more draws on run 43's GDS, ``signoff run signoff/kvc_compact.toml --only drc --seed 2`` and ``--seed 3``, each with its own ``--out``, passed with no marker beyond the stock rules (20,375 and 19,160 stock markers, which are not judged). ``scripts/drc_windows.py`` places each draw's window clips on the die:

::

    build/kvc_compact/signoff/kvc/drc: 38 windows
    build/signoff/compact_drc_seed2/drc: 38 windows
    build/signoff/compact_drc_seed3/drc: 38 windows
    together: 73 windows

The three draws covered 73 of the 187 windows together and found no marker. The other 114 windows were not checked.

Run 45, views and package
-------------------------

The views of run 43's layout were committed under views/kvc_compact/, and sign-off's rebuilt check held them equal to a fresh build. ``make compact-handoff`` passed the arrival check 24 of 24 and the package timing check with 0 faults, every port within 0.0000 ps of the source constraints (whole block +103.20 ps setup at SS and +8.16 ps hold at FF). ``make compact-handoff-bad`` failed on both its cases as it must, and ``make pin-order`` passed 610 pins with none beside a macro or its halo. doc/integration.rst gives the worst port of each edge. kvc's, kvc_eco's and kvc_fast's layouts, rebuilt in the same build with the changed shared scripts, kept their GDS (10f914ea…, ad1929ba…, 1226b903…), and their views changed only in the commit that their first line names.

What was not checked
--------------------

- The energy is 36.4 pJ under the limit, on typical-only macro views, as in release 1.4.
- The spare cells were not used in a trial fix on this layout. Their cost in a path comes from the review's timing of run 42's placement.
