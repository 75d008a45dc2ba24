kvc_fast, the 1.25 GHz grade
============================

kvc_fast is release 1.1.1's RTL closed at 800 ps at SS in kvc's outline and pin places (doc/plan.rst, Fast grade). This is run 23. It built the grade from the sources in a fresh build folder with ``make fast-gds``, signed it off with ``make fast-signoff SIGNOFF_FLAGS=--record``, and built and checked its package. The layout flow is that of commit 4cdeef0, and the sign-off and package scripts are those of commits 82b622a to 45d9e4e, which change no layout stage.

.. image:: ../doc/kvc_fast_layout.png
   :alt: routed kvc_fast, codebook macros along the north edge, table macros at the south-east corner
   :width: 240

The picture is ``make fast-readme-picture``. kvc's is doc/kvc_layout.png, and the two floorplans are the same: four codebook macros along the north edge, the table macros near the south-east corner, the stream in on the west edge and out on the east edge.

Closure
-------

Synthesis at maximum effort gave 25,502 standard cells (sign-off's count, 25,508 with the six macros), against 25,404 for kvc. Its own estimate missed 800 ps by 4 ps in the lane square stage, which the layout's setup repair took up.

Placement was judged before routing. With scan flops, clock gates, OCV and uncertainty in, placed setup at SS was +5.3 ps, inside the 5% bound of -40 ps, and the floorplan check passed its targets on kvc's die. Two settings of the grade made that possible (commit 6bde504). scan_en is kept from buffering through global placement, and setup is repaired on placement estimates before the chains are stitched. Without them an earlier build placed at -42.4 ps, and its routed layout failed sign-off's slew limit on 11 pins (0.366 ns against 0.32 ns), all on a scan_en buffer tree that timing-driven placement had built and the stitch had left without loads. That build's reports were not kept.

The routed layout met every stage of run 22 that had missed on kvc's layout. ``make fast-stage-slacks STAGES_NAME=kvc_fast_routed`` on the routed database and the flow's parasitics:

=====  ==============================================  ================  ================
edge   stage                                           run 22 (kvc)      run 23 (kvc_fast)
=====  ==============================================  ================  ================
0      west inputs to their first registers and gates  +8.9              +84.7
1      to the parser, key register and sequencer       +25.7             +102.3
4      lane difference (magnitude registers)           -55.2             +42.7
5      lane square (square registers)                  -76.6             +35.9
6      lane sum of four (distance registers)           -99.5             +32.8
7      lanes to the tree inputs                        +568.5            +550.7
8      argmin tree, 16 to 4                            -43.5             +44.0
9      argmin tree, 4 to 1                             -49.2             +75.1
\      value quantizer                                 +16.9             +113.6
\      page manager registers                          -68.7             +120.6
\      output packer registers                         -68.6             +56.1
267    east outputs and irq_ring_low                   +22.4             +106.5
\      out_ready to its registers and gates            +25.1             +51.6
=====  ==============================================  ================  ================

The macro stages kept over 300 ps in both runs (codebook read +561.1 ps, table read +531.1 ps in run 23).

Sign-off
--------

The first whole sign-off of this layout failed on two faults of the project's make files, not of the design. The scan-cut fault runs ``make fast-check-scan`` in a copy of the project, and that make inherits the grade's variables, under which no ``fast-`` rule was defined. The figure check looked for the workload log under kvc's name, while the fast bench names its logs with ``period_ns=0.800``. Both were fixed in commit 45d9e4e, and the whole sign-off was run again:

::

    SIGNOFF FAIL kvc_fast (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS kvc_fast: 30 passed; not applicable: frozen, antenna, levels, record
    checks: 4 passed, 0 failed

The second run wrote kvc_fast's 20 figures to runs/signoff.csv, and kvc's and kvc_eco's rows stayed as they were.

==========================================  ==============================  ==============================
figure (sign-off at 800 ps unless named)    kvc_fast, run 23                kvc, run 21 (941 ps)
==========================================  ==============================  ==============================
setup at SS, functional                     +37.7 ps                        +45.7 ps
hold at FF, functional                      +3.0 ps                         +4.2 ps
scan shift, setup at SS and hold at FF      +6,609.1 ps, +3.0 ps            +6,537 ps, +4.2 ps
clock skew at SS, latency                   19.6 ps, 234.5 ps               not in the record
cells, synthesis and routed                 25,502 and 27,869               25,404 and 27,741
standard-cell area routed                   4,949.0 um²                     4,935.9 um²
die                                         129.708 x 194.562 um, 1.5       129.708 x 194.562 um, 1.5
wire                                        221,320 um, 0 router errors     219,460 um
power at TT, sustained workload             54.32 mW                        46.05 mW
leakage at TT                               0.81 mW, 1.5% of the power      not in the record
energy per token-head at TT                 11,124.5 pJ (limit 12,200)      11,093 pJ
static IR drop, worst rail                  2.20% (macros 3.53, 1.18 mW)    1.20% (macros 3.0, 1.0 mW)
DRC                                         0 beyond the stock markers      0 beyond the stock markers
==========================================  ==============================  ==============================

The leakage is 4.8% of the 16.76 mW that is not the macros' (sign-off counts 37.56 mW in the macros), and the power and the drop rest on the macros' typical-only views, so they are estimates. The project's own checks on the routed netlist and layout gave:

==========================================  ===================================================
own check (in ``make fast-signoff``)        kvc_fast, run 23
==========================================  ===================================================
scan                                        16 chains of 480 to 481 flops, 7,685 scan flops, shift checked bit by bit
reset                                       no unknown control output, RTL and routed netlist
SLVT share                                  5.2% (1,448 of 27,869 cells), limit 35%
LVT share                                   41.5% (11,570 cells), no limit
hold-repair cells                           108, limit 1,190
lane-to-tree worst setup slack at SS        +550.7 ps
longest lane-to-tree net                    39.3 um (``_1535_``), 586 nets
longest lane-to-tree connection             54.6 um, to ``u_argmin_tree.distance[127]``
throughput and latency, sustained run       256 cycles per token-head, 268 cycles
==========================================  ===================================================

The worst paths at sign-off:

::

    SS setup  +37.7 ps  g_lane[5].u_lane.square[32]$_DFF_P_ to g_lane[5].u_lane.distance[16]$_DFF_P_
    SS setup  +40.3 ps  g_lane[13].u_lane.magnitude[9]$_DFF_P_ to g_lane[13].u_lane.square[31]$_DFF_P_
    FF hold   +3.0 ps   u_sequencer.macro_write_data[179]$_DFF_P_ to u_codebook[3].u_sram.u_macro
    FF hold   +5.2 ps   g_lane[6].u_lane.magnitude[31]$_DFF_P_ to u_argmin_tree.distance[50]$_DFF_P_

The setup path is the lane's sum of four, the stage that missed most in run 22. Its adders are a chain of FAx1 cells in LVT and SLVT. The worst hold end is a codebook macro's write data, whose 55 ps hold rests on the 10% derate of a typical-only view.

Pins and package
----------------

``make compare-pins`` compared the fast grade's LEF with kvc's committed one. All 610 pins, 2 of them supply, have the same direction, layer and rectangles, and the die is the same:

::

    compare_pins: 610 pins compared (2 supply), 0 differ (0 supply), size equal

``make fast-handoff`` passed the arrival check 24 of 24 and the package timing check with every port at 0.0000 ps from the source constraints. Timed alone, the package gave the whole block +32.82 ps at SS and +5.43 ps at FF, against sign-off's +37.69 and +3.03 ps. ``make fast-handoff-bad`` failed as it must in every case. Each edge's worst port is in doc/integration.rst, Release 1.3 package.

What failed or went unchecked
-----------------------------

- Hold at FF has +3.0 ps at sign-off, on a macro input whose hold is an estimate. The flow repaired hold to a 5 ps margin and read +5.4 ps, and sign-off's own extraction and timing read 2.4 ps less.
- The stage table is from the flow's parasitics, not sign-off's.
- Power, energy and the drop rest on typical-only macro views.
- The earlier build that failed the slew limit was not kept, so its figures are quoted from its logs at the time, not from files here.
