Hold recovery (release 1.1)
===========================

Release 1.0 signs off, but about one cell in seven of its routed block is a hold-repair buffer. This record takes the repair apart on the 1.0 build (run 10), names its causes, follows each attempt to remove them (run 11), and compares the release that came of it with 1.0 (runs 12 to 14).

Every count of hold-repair cells here follows one rule, written in scripts/hold_census.tcl: a hold-repair cell is an instance whose name starts with ``hold``, the name that timing repair gives each buffer it inserts for hold. Its ends are the pins that its output reaches through other hold-repair cells, and it takes the kind of those ends (``SI`` scan input, ``SE`` scan enable, ``D`` flop data input, ``SRAM`` macro input, ``port`` output port, ``other`` any other input; ``mixed`` when its ends are of several kinds). ``make hold-census`` counts them in each stage's DEF and gives each cell of the last one to the stage that inserted it. The routed-figures check (``make check-figures``) reports the same count and split, and fails above 1,190, a quarter of 1.0's.

1. Measurement on the 1.0 build (run 10)
----------------------------------------

The build is ``make route`` of commit 3c91a36, whose flow equals release 1.0's apart from the GDS writer and whose routed summary equals release 1.0's. The anatomy below also needed the tree before its repair, which 1.0 did not save: commit 6e4a8dd adds only a ``write_db`` of that tree to the clock-tree stage, and that stage then reported the same hold before repair as 1.0 (FF: WNS −20.4 ps, TNS −4,393.9 ps).

Cells by stage and kind (``make hold-census``):

==============  ======  ====  ======  ======  ======  =======
inserted by       SI     D     SRAM    other   mixed   total
==============  ======  ====  ======  ======  ======  =======
clock tree      2,624    542     133     167       8    3,474
global route      488    164     522     111       4    1,289
routed ECO          0      0       0       0       0        0
total           3,112    706     655     278      12    4,763
==============  ======  ====  ======  ======  ======  =======

3,758 of them are BUFx2 and 1,005 BUFx4 (RVT). The last cell of each chain drives 2,845 SI pins, 523 D pins, 482 macro pins and 201 other pins, and 777 cells drive another hold-repair cell.

Hold slack before repair, taken apart (``make hold-anatomy``: the saved tree read into a session like the clock-tree stage's, with the slow and fast libraries and placement estimates, functional mode at FF). That session places the port budgets when it reads the constraints, before the estimates, so ends launched at a port differ a little from the stage's own timing (the session's FF hold WNS is −15.1 ps, the stage's −20.4 ps); register-to-register ends do not. Each end's worst path was reported in full with the constraints' derates and again without them. The table gives the median and the range over the ends under the repair's margin of 10 ps:

============================================  =======================  =======================  =======================
part (ps)                                     SI, 2,533 ends           D, 440 ends              SRAM, 78 ends
============================================  =======================  =======================  =======================
slack, with derates                           5.3 [−15.0, 10.0]        2.0 [−15.1, 10.0]        6.0 [−10.0, 9.9]
slack, without derates                        13.2 [−1.1, 23.0]        15.4 [1.3, 27.1]         22.3 [5.9, 29.7]
taken by the derates                          8.4 [3.4, 16.5]          16.2 [9.1, 17.6]         15.6 [10.6, 20.2]
launch clock arrival                          139.1 [131.7, 149.2]     144.7 [136.6, 145.3]     145.4 [134.7, 148.3]
capture clock arrival                         148.4 [140.3, 157.9]     152.2 [146.6, 156.7]     162.4 [147.9, 163.0]
capture minus launch                          9.4 [−0.8, 19.3]         8.8 [5.3, 15.6]          15.7 [7.1, 17.9]
clock-to-output                               32.7 [28.5, 49.2]        33.2 [32.1, 41.3]        38.7 [31.2, 46.5]
data path (wires and cells)                   0.1 [0.0, 35.8]          28.3 [0.1, 51.3]         52.0 [32.7, 60.5]
library hold time                             6.2 [2.2, 8.0]           6.6 [3.0, 7.1]           50.0, 55.0 derated
uncertainty                                   8.0                      8.0                      8.0
reconvergence credit                          −10.6 [−20.3, 0.0]       0.0 [−11.0, 0.0]         −14.0 [−19.4, −7.0]
ends whose registers share a leaf buffer      0                        0                        0
============================================  =======================  =======================  =======================

Clock arrivals, clock-to-output and the data path are without derates. For a port the launch clock is the arrival at the port budget's reference pin. What the table says:

- Scan paths. Not one of the 2,533 scan ends under the margin has its two flops on the same leaf buffer. On one leaf the scan path has about +17 ps (33 ps clock-to-output, 6 ps hold time, 8 ps uncertainty and about 2 ps of derate), so it needs no repair. The chains were stitched by location after global placement, before the tree existed, and neighbours on a chain landed on different leaves, with the capturing flop 9 ps later in the median and the derates on the branches that the two do not share on top.
- Macro inputs. The macros' hold time is 50 ps (55 with the 10% derate on their checks, which stands in for their typical-only views), the tree clocked them about 16 ps after the registers that drive them, and the derates took another 16 ps. The 10% derate on the check alone costs 5 ps an end.
- D ends. 249 of the 440 D ends under the margin start at ``in_data`` and end in ``u_input_parser``. Their budget counts from the register at the mean clock arrival with a minimum delay of 0, their capturing registers hang about 26 ps later on the tree, and the port buffer that the flow put in was a fast BUFx3 (SLVT).

Two more findings came from timing the stages in between:

- Placement estimates misjudge hold. On the 1.0 tree, 78 macro inputs were under 10 ps on placement estimates, and 293 were under 10 ps (116 under 0) once the same tree was routed globally, after the clock-tree stage had repaired all of them to 10 ps. The macro clocks arrived at about the same time on both estimates (a mean of 167.7 and 168.8 ps at FF), so the difference lay in the data paths into the macro pins. So the repair on placement estimates spent cells where routing did not need them and missed others that global route then repaired (522 macro cells).
- The router's hold repair pads more than the margin asks. By default it also pads ends that meet the margin narrowly. In trial G of run 11, the last hold pass on global routes found 62 ends under a margin of 5 ps and inserted 686 buffers (and resized 323 cells), which took the worst hold slack from +0.3 ps to +9.7 ps.

2. Attempts (run 11)
--------------------

Each trial ran the clock-tree and global-route stages from the detailed placement of the 1.0 flow, with the flow's scripts changed as the row says, in a build folder of its own (about 80 s a trial on 4 threads). Counts are those of ``make hold-census`` on the global-route DEF. Only the combination in the last row went on to routing and into the flow.

.. list-table::
   :header-rows: 1

   * - trial
     - change, on top of the trial named
     - SI
     - D
     - SRAM
     - port
     - other
     - total
     - FF hold WNS (ps)
   * - 1.0
     - release 1.0, for comparison
     - 3,112
     - 706
     - 655
     - 0
     - 290
     - 4,763
     - +8.3 (routed)
   * - B
     - chains restitched by leaf after the tree; repair as in 1.0
     - 237
     - 785
     - 628
     - 3
     - 250
     - 1,903
     - +10.3
   * - C
     - B, and each macro clock pin moved onto a net higher up its branch
     - 245
     - 795
     - 820
     - 0
     - 593
     - 2,453
     - +10.1
   * - D
     - B, and each macro given a clock buffer of its own, hung 30 ps (SS) before the registers' mean; no hold repair on placement estimates, repair on global routes to 5 ps
     - 234
     - 748
     - 94
     - 41
     - 56
     - 1,173
     - +8.1
   * - E
     - D, with the kit's delay cells HB1xp67 to HB4xp67 free for hold repair
     - 234
     - 703
     - 95
     - 62
     - 46
     - 1,140
     - +9.5
   * - F
     - D, with 1.0's repair: 10 ps after the tree and 10 ps on global routes
     - 243
     - 779
     - 208
     - 50
     - 142
     - 1,422
     - +10.2
   * - G
     - D, with the input ports buffered by the delay cell HB4xp67
     - 237
     - 381
     - 104
     - 4
     - 15
     - 741
     - +9.7
   * - H
     - G, with the delay cells free for hold repair
     - 239
     - 464
     - 105
     - 0
     - 16
     - 824
     - +9.7
   * - I
     - G, with the output ports buffered by HB4xp67 too
     - 225
     - 381
     - 116
     - 0
     - 20
     - 742
     - +9.1
   * - J
     - G, with hold repair padding only the ends under its margin
     - 71
     - 43
     - 6
     - 0
     - 0
     - 120
     - +5.2

A trial with C's macro change and no repair on placement estimates (trial A) came to 2,013 cells, and C's macro change made FF hold before repair −74.1 ps. Moving a macro's pin onto a higher net hung the macro's clock load and a long wire on a buffer that also drives the rest of its branch (95 ps through that buffer and 34 ps of wire at FF), and the macro's clock then arrived later, not earlier. This matches what runs/first_route.rst found when the macro pins were hung on the nearest leaf. A buffer of the macro's own (trial D), placed beside the branch's buffer that it parallels, moved the six macro clocks 39 to 61 ps earlier at SS, and the macro repair fell from 628 to 94 cells. Setup into the macros had 158 ps or more at SS in 1.0, so the earlier capture costs no closure.

The delay cells chosen by the repair itself (E, H) were mostly HB1xp67, which delays about as much as a BUFx2 at FF, so the count hardly moved. They are not used for repair. As input buffers (G) they halved the D repair, because every input already has a buffer and the delay cell gives its path about 25 ps more at FF at no extra cell. Setup repair then sized back the input buffers of paths that needed the speed (SS setup before repair was −176 ps and after it +34 ps), and those count their SS delay like any other cell. As output buffers (I) they gained nothing.

Trial J kept the hold repair to the ends under its margin (the router's option, set in the hooks), which took the count from 741 to 120.

3. Routed, and the port budgets
--------------------------------

Trial J routed with no router violation, its ECO added 11 cells on extracted parasitics, and the flow's FF hold came to +5.1 ps. Sign-off's slack, electrical and clocks checks passed on it, but its FF hold was +0.4 ps, at ``in_tag[7]`` to ``u_input_parser.argument[7]``. The flow had timed that end at +6.9 ps. The difference was the port budget's reference register. The sign-off helper picks the register whose clock arrives nearest the mean when the SDC is read, and the flow's stages read the SDC before their parasitics, while sign-off reads it after its extraction. The flow's reference (``g_lane[7].u_lane.centroid[0]``, 132.4 ps at FF) was 4.4 ps later than sign-off's (``g_lane[14].u_lane.distance[10]``, 128.0 ps), and every input's hold looked better by that much. Read again after the parasitics, the flow chose a register at 127.5 ps and gave that end +2.0 ps. The stages now read both modes' constraints again once they have parasitics (``read_constraints`` after the tree's estimates, after the global-route estimates, and after each extraction in the ECO and finishing stages).

This is the committed flow (commit ac79bce, hooks 0baf965). In the build of the main checkout:

==============  ======  ====  ======  ======  =======
inserted by       SI     D     SRAM    other   total
==============  ======  ====  ======  ======  =======
clock tree          3      0       6       0        9
global route       67     42       0       1      110
routed ECO          6      0       1       0        7
total              76     42       7       1      126
==============  ======  ====  ======  ======  =======

The 126 cells are 95 BUFx2 and 31 BUFx4, and 19 of them drive another. The clock-tree stage calls no hold repair; its 9 were inserted within its call of setup repair, whose log reports 5 ends with hold violations and 9 hold buffers. On the restitched chains, 327 of the 7,669 neighbouring pairs hang on different leaves, as the clock-tree stage reports. The flow took about as long as 1.0's (section 5).

The delay-cell input buffers and the macros' clock buffers routed with no router violation, and sign-off's DRC and LVS passed on the GDS. Of the 290 input buffers, setup repair left HB4xp67 on 246 and gave the other 44 faster buffers; each of them is timed at SS like any other cell (sign-off setup at SS +45.7 ps).

The anatomy of the new tree before repair (``make hold-anatomy``, margin now 5 ps) finds 42 scan ends, 26 D ends and 38 macro ends under the margin, none of them with both registers on one leaf. The 38 macro ends belong to the one macro whose clock came out latest after its buffer (capture 14 ps after launch at FF on placement estimates).

Before repair, the new tree's FF hold was WNS −8.3 ps and TNS −61.0 ps, against −20.4 ps and −4,393.9 ps for the tree of 1.0.

4. Sign-off of release 1.1 (runs 12 to 14)
------------------------------------------

Run 12 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of d57696c, the flow of ac79bce with the views rebuilt and the documents updated. It took 50 min 21 s (flow and sign-off, ``-j 4``) and ended::

    SIGNOFF PASS kvc: 30 passed; not applicable: frozen, antenna, levels, record
    figures: ... cell_area_um2=4935.9 wire_length_um=2.1946e+05 power_mw=46.054 period_ns=0.941
             setup_slack_ns=0.045742 hold_slack_ns=0.004215 ...
    scan_shift: PASS: 16 chains, 7685 flops, every bit shifted through
    reset_x rtl: PASS
    reset_x netlist: PASS
    routed_figures: 6 passed, 0 failed

Record had nothing to judge because the run wrote the figures into runs/signoff.csv, which the release commit holds. From its report and the routed figures:

- slack: setup at SS +45.7 ps (functional), +6,536.6 ps (shift); hold at FF +4.2 ps and at SS +14.4 ps in both modes.
- clocks: skew 20.6 ps, port-register skew at SS 10.3 ps (limit 47.05), clock slew at TT 30.4 ps (limit 60).
- power: 46.05 mW at TT on the sustained workload at 941 ps; ir: 1.197% and 1.166% (limit 3%).
- rebuilt: the committed LEF and the SS, TT and FF views equal the fresh build; drc and lvs passed (258 rules, 52 of 260 windows).
- routed figures: ``hold-repair cells  126  at most 1190  PASS``; by kind SI 76, D 42, SRAM 7, other 1; SLVT 5.4% (1,489 of 27,738 cells).
- The GDS has the SHA-256 10f914ea…, the same as that of the main checkout's build.

The routed-figures check, run on the same DEF with the port and repair buffers renamed as hold cells (``make check-figures-bad``), counted 1,479 and failed, as it must.

Run 13 is ``make signoff`` from a clean checkout of a941b4c, the commit that added run 12's figures. Every check passed but one, record included (21 of 21 figures equal)::

    FAIL  rebuilt      3 of 4 items passed, 3 s
            fail views/kvc.lef: differs from build/views/kvc.lef
    SIGNOFF FAIL kvc (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, antenna, levels

The views' first line names the last commit of their sources, and the commit of tools/README.rst (fe6be14) came after the views were rebuilt at ac79bce. The layout was unchanged; only that line differed. Commit 9b000f9 restamps the committed views, and the release run of run 13 was stopped before it finished.

Run 14 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of 9b000f9, the release commit: the whole flow, sign-off with the release bars and the project's own checks, in 44 min 41 s, then ``make handoff``::

    PASS  rebuilt      4 of 4 items passed, 4 s
    PASS  faults       7 of 7 items passed, 216 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS kvc: 31 passed; not applicable: frozen, antenna, levels
    scan_shift: PASS: 16 chains, 7685 flops, every bit shifted through
    routed_figures: 6 passed, 0 failed
    check_handoff: 23 passed, 0 failed

Its report has ``"release": true`` and no check left out, and its GDS has the same SHA-256 (10f914ea…) as runs 12 and 13.

5. Before and after
-------------------

Release 1.0's sign-off figures are those of run 8 (b9c25a3). Its power parts, clock skew and hold at SS come from sign-off's power, clocks and slack checks (``--only``) on the ``make route`` of 3c91a36 in a fresh folder (run 10), whose routed summary equals that of release 1.0 and whose total power (46.17 mW), setup (+38.6 ps) and hold (+8.1 ps) equal run 8's. Release 1.1's figures are those of run 12, which run 14's record check found unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - hold-repair cells, routed
     - 4,763
     - 126
   * - protecting SI / D / SRAM / other / mixed
     - 3,112 / 706 / 655 / 278 / 12
     - 76 / 42 / 7 / 1 / 0
   * - inserted after the tree / global route / ECO
     - 3,474 / 1,289 / 0
     - 9 / 110 / 7
   * - standard cells, routed (flow's summary)
     - 32,320
     - 27,741
   * - standard-cell area (sign-off)
     - 5,292.7 um²
     - 4,935.9 um²
   * - wire length (sign-off)
     - 213,527 um
     - 219,460 um
   * - power, sustained workload (sign-off, TT)
     - 46.17 mW
     - 46.05 mW
   * - internal / switching / leakage
     - 26.10 / 5.26 / 0.81 mW
     - 25.95 / 5.29 / 0.81 mW
   * - macros / clock tree / flops / logic
     - 32.03 / 2.85 / 6.99 / 4.31 mW
     - 32.03 / 2.91 / 7.04 / 4.08 mW
   * - setup at SS, functional
     - +38.6 ps
     - +45.7 ps
   * - setup at SS, shift
     - +6,510.2 ps
     - +6,536.6 ps
   * - hold at FF, functional and shift
     - +8.1 ps
     - +4.2 ps
   * - hold at SS, functional and shift
     - +21.0 ps
     - +14.4 ps
   * - clock skew (sign-off)
     - 22.1 ps
     - 20.6 ps
   * - port-register skew (sign-off, SS)
     - 9.1 ps
     - 10.3 ps
   * - mean clock arrival at SS (sign-off)
     - 225.9 ps
     - 229.4 ps
   * - SLVT share (routed figures)
     - 4.4%
     - 5.4%
   * - flow from synthesis netlist to finish
     - 199 s
     - 200 s

The flow's time is from the synthesized netlist to the finishing stage's summary on 4 threads, by the files' times in the fresh builds of run 10 and run 12. Sign-off's power is at the typical corner with the clock at 941 ps, on the testbench's sustained workload; release 1.0's documents called the same figure SS. Leakage hardly moved: the hold buffers were RVT, and the routed block has 63 more SLVT cells than 1.0 (1,489 against 1,426). The power saved is that of the logic (0.23 mW less), while the clock tree, which now holds the macros' six buffers, draws 0.06 mW more.

6. What was not checked
-----------------------

- Trials A to I were judged at global route alone and not routed. Their counts are the router's and the census's, not sign-off's.
- Power at SS was not computed: sign-off's power check works at its typical corner, and no other power analysis was run.
- The macro clock target (30 ps before the registers' mean at SS) is set on placement estimates. Routed, in the flow's timing at SS, the macros arrive from 37 ps before that target to 14 ps after it, and nothing after routing adjusts them.
- Hold at FF has +4.2 ps, less than 1.0's +8.1 ps; no margin beyond the repair's 5 ps was kept for changes after release.
