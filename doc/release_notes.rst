Eranthis-KVC release notes
==========================

Eranthis-KVC is the KV-cache compression and paging unit of a phone NPU, built as one flat ASAP7 macro. Each release below, newest first, gives its commit, what changed, the runs in runs/ that signed it off, and what it leaves weak. The current targets and results of every grade are in the README.

Release 1.8 (signed off, release run to come)
---------------------------------------------

.. image:: kvc_wide_layout.png
   :alt: kvc_wide of release 1.8, the two codebook macros in the north corners and the lanes between them
   :width: 200

Release 1.8 mends the input parser's admission in all six designs. A beat 0 right behind a stray beat, a reserved command or a codebook beat that was written at once was taken while a pass still ran, or with both result entries full, and its token-head's latency then reached 514 cycles against the bound of 270. The parser now lets such a beat in only where a beat 0 could be admitted (doc/interface.rst, Admission and throughput). The parser is shared, so every design was laid out again, and each was signed off with ``--record`` (runs/release_1_8.rst). Nothing else in the function changed, and the outlines, pins, constraints and port budgets are as before.

- The bench. The locked testbench's malformed and backpressure runs check the two cases, and they pass on every design's RTL. kvc_eco's bench patch adds a check that a codebook load into an idle block takes a beat every cycle, which catches the one mutant of the mend that the locked bench lets through.
- The layouts. kvc, kvc_fast, kvc_compact and kvc_wide come from their flows, kvc_eco from the readback ECO on kvc's new layout, and kvc_compact_a1 from revision A1's metal fix on the compact's new layout, with a new map of its 16 gates.
- kvc keeps ``scan_en`` out of timing-driven placement, as the other designs do. An INVx1 that placement had put on it drove eleven clock gates at 324 ps of slew, over the limit of 320 ps, in kvc's first sign-off (run 60).
- kvc_compact clocks its macros 60 ps ahead of the registers' mean, as kvc_wide does. At 30 ps its first sign-off (run 62) gave 11,105 pJ against the limit of 11,100 pJ, and 457 hold cells, 259 of them at the macros' inputs.
- The readback ECO renames the patched netlist's gates whose names belong to other gates of the routed layout, so that the router's netlist ECO adds them as new cells rather than changing routed cells in place.
- The interface now gives the edges at which a codebook beat counts as written at a reset, the delay of ``irq_ring_low`` from a transfer, the bits that no command reads, RING_LOW's width, the centroids' number format, the edge at which ``in_ready`` rises after reset and the wrap of the beat addresses.
- CI runs its stages in six chains side by side, with the early constraint checks of kvc, kvc_fast, kvc_compact and kvc_wide, in about five minutes on a clean clone.

================  =====  ======================  ==============  ============
design            run    setup SS, hold FF       energy at TT    GDS
================  =====  ======================  ==============  ============
kvc               63     +40.2 ps, +3.5 ps       11,127.4 pJ     35336351…
kvc_eco           68     +40.2 ps, +3.5 ps       11,127.8 pJ     19a1ecad…
kvc_fast          61     +32.8 ps, +4.0 ps       11,122.3 pJ     d30012c9…
kvc_compact       69     +72.5 ps, +6.7 ps       11,038.5 pJ     a7db4b9b…
kvc_compact_a1    70     +72.5 ps, +6.7 ps       11,038.5 pJ     152bfc5b…
kvc_wide          64     +90.6 ps, +6.9 ps       11,071.3 pJ     bfb146f4…
================  =====  ======================  ==============  ============

Still weak (doc/weaknesses.rst): no release run has been made, kvc_wide's routed spare check fails on one clock buffer, the locked bench lets one mutant of the mend through in kvc's and kvc_fast's sign-offs, kvc_fast needs 361 hold cells, and the compact's and A1's clock leaves aim at 45 ps, above the libraries' 37.5 ps. In run 67 a clean clone of bfb7e89 rebuilt all six GDS as signed off.

Release 1.7 (not released)
--------------------------

.. image:: kvc_wide_layout.png
   :alt: kvc_wide of release 1.7, the two codebook macros in the north corners and the lanes between them
   :width: 200

Release 1.7 adds kvc_wide, the compact with its codebook in two fakeram7_256x256 macros in place of four fakeram_256x128. It keeps what the SoC sees: revision A1's function, the clock of 941 ps at SS, the constraints and port budgets, and kvc_compact's outline, pins, pin order and layers. kvc, kvc_eco, kvc_fast, kvc_compact and kvc_compact_a1 stay as released. Sign-off passed in run 57, and a clean clone rebuilt all six GDS with the five earlier ones as released (run 59). It had no release run, since release 1.8 lays every design out again.

- The mapping (doc/plan.rst, Wide-codebook derivative). Macro p holds pair p, so a codebook beat writes one whole word of one macro, and at 16 lanes macro p feeds lanes 8p to 8p + 7. At 8 lanes a lane takes centroid l of macro 0 and keeps centroid 8 + l of macro 1 from the same read. Every centroid reaches the lane and slot that it reaches in the compact. The RTL is a new wrapper (rtl/kvc_codebook_wide_sram.sv) and a patch on A1's copy of the top (wide/kvc_wide_rtl.patch). The project's model of the macro is models/fakeram7_256x256.v.
- The bench. kvc_wide's bench patch (wide/kvc_wide_tb.patch) adds codebook beats of both pairs at address 255 behind a pass, a two-cycle reset while they wait, and token-heads whose keys tell the old centroids from the new. make wide-bench-lanes8 runs every run at 8 lanes. The fault in which the macros swap pairs on write fails all twelve runs.
- The floorplan. The macros stand in the north corners and face each other across one channel of 38.69 um. Each lane's 32 centroid registers have a box beside their slice of the read port, lanes 4 to 7 and 12 to 15 stand in the channel above the argmin tree, and lanes 0 to 3 and 8 to 11 under the macros beside it (flow/kvc_wide.tcl, flow/kvc_wide_regions.tcl). Two earlier arrangements missed the read-data target (runs/wide_floorplan.rst).
- The flow. kvc_wide has its own floorplan and global placement stages (flow/kvc_wide_floorplan.tcl, flow/kvc_wide_global_place.tcl), run from wide/kvc_wide.mk, and the shared stages do the rest with the compact's settings. One setting differs for a reason from a report: the macros are clocked 60 ps ahead of the registers' mean, which took the hold cells from 495 to 185.
- A fresh review gave findings W1 to W15 (doc/design_review.rst). The centroid boxes answer W7, the worst.

==========================================  ==============================  ==============================
figure                                      kvc_compact, run 43             kvc_wide, run 57
==========================================  ==============================  ==============================
setup at SS, hold at FF                     +109.9 ps, +6.9 ps              +82.4 ps, +6.1 ps
power, energy per token-head at TT          45.93 mW, 11,063.6 pJ           45.93 mW, 11,064.5 pJ
static IR drop                              1.41%                           1.23%
read-data nets, mean and longest            9.4 um, 19.2 um                 4.3 um, 7.3 um
longest lane-to-tree net                    82.3 um                         42.2 um
routed wire                                 232,914 um                      223,940 um
routed cells, hold-repair cells             28,521, 191                     28,613, 185
==========================================  ==============================  ==============================

Still weak (doc/weaknesses.rst, Release 1.7): the routed spare check fails on two clock buffers at the channel's top, DRC drew 15 of the 36 pin-edge windows, and the compact's floorplan check does not run on kvc_wide.

Release 1.6
-----------

.. image:: kvc_compact_a1_layout.png
   :alt: kvc_compact_a1 of release 1.6, the fix's new wires in red over kvc_compact's layout
   :width: 200

Release 1.6 is commit 642e225. kvc_compact goes to the chip first, and release 1.5's layout is its revision A0. Release 1.6 adds revision A1, kvc_compact_a1, in which ``irq_ring_low`` is high while the free ring holds at most RING_LOW pages, since the host driver treats RING_LOW as the last level at which it must refill (doc/interface.rst, Inclusive ring-low level). A1 is made in the metal layers alone. kvc, kvc_eco, kvc_fast and kvc_compact stay as released, with their GDS.

- The change. The RTL and bench changes are patches under eco/ on copies of the compact's sources (eco/ring_low_rtl.patch, eco/ring_low_tb.patch), and rtl/ and the locked bench stay as they are. The bench's model follows the new rule, and its directed cases check the line at RING_LOW − 1, RING_LOW and RING_LOW + 1 by push, pop and write, with RING_LOW 0, 255, 256 and 511.
- The fix (doc/plan.rst, Revision A1 of kvc_compact). The register's next state becomes the old one ORed with ring_count == ring_low. Sixteen spare gates of five groups build the equality from the flops' QN nets and the inverters after them: five XOR2, four XNOR2, four NAND2, a NOR3, a NOR2 and an AO21.
- The ECO stage (eco/ring_low.mk). It applies the netlist change to A0's saved database and routes the 40 changed nets on M2 to M4 in a scratch session in which every other net is held as special wiring. Nets that only gain a load keep their wiring and gain a branch. The routes are spliced into a copy of A0's DEF, and the router's check of the result finds 0 violations.
- The masks. V1, M2, V2, M3, V3 and M4 change, and every other layer of the GDS is equal to A0's (doc/revision_a1.rst). The frozen table holds A0's ports, pins, pin order, outline, clock tree and base layers, and V4 to M9.
- A fresh review before the stage ran gave findings E1 to E9 (doc/design_review.rst). Its fixes: two figures and the branch method in the plan, a RING_LOW write's one-cycle delay in the interface, faults whose GDS follows their DEF and whose third fault resizes an untouched spare, and a count of the spares that A1 uses and leaves.

In run 48 (runs/compact_a1.rst), ``make a1-signoff A1_SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS with 31 checks passed and its three faults caught, and only kvc_compact_a1's rows of runs/signoff.csv were added.

==========================================  ==============================  ==============================
figure                                      A0, release 1.5 (run 43)        A1, release 1.6 (run 48)
==========================================  ==============================  ==============================
setup at SS, hold at FF                     +109.9 ps, +6.9 ps              +109.9 ps, +6.9 ps
fix paths, setup at SS and hold at FF                                       +495.2 ps, +59.0 ps
power, energy per token-head at TT          45.93 mW, 11,063.6 pJ           45.93 mW, 11,063.7 pJ
static IR drop                              1.41%                           1.41%
cells added, removed, moved, resized                                        0, 0, 0, 0
nets rerouted, wire added                                                   40, 356 um
spare cells used, left                      none, 553                       16, 537
changed masks                                                               V1, M2, V2, M3, V3, M4
==========================================  ==============================  ==============================

In run 52 (runs/release_1_6.rst), ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of 642e225 ran all five designs in 190 minutes. Each gave SIGNOFF PASS with ``"release": true`` and nothing open. The GDS of kvc, kvc_eco, kvc_fast and kvc_compact were still 10f914ea…, ad1929ba…, 1226b903… and 53fc38ad…, and kvc_compact_a1's was 031e757d…, as in run 47.

Weaknesses that this release adds, each in full in doc/weaknesses.rst: ten DRC draws were needed to cover the 13 changed windows, the LEF's obstructions on M3 differ from A0's, the bench judges the settled level only, sign-off's frozen check cannot hold M1, and the scratch route's own markers are not judged.

Release 1.5
-----------

.. image:: kvc_compact_layout.png
   :alt: kvc_compact of release 1.5, the routed compact derivative with spare cells, codebook macros along the north edge
   :width: 200

Release 1.5 is commit 7b8f7cb. It lays kvc_compact out again with spare cells designed in, so that a later functional fix can be made in the metal layers alone, and takes out at their cause the three layout faults that release 1.4 listed. kvc_compact keeps release 1.2's function, the 941 ps clock, its outline, pin places and locked limits. kvc, kvc_eco and kvc_fast stay as released, with their GDS.

- Spare cells (doc/plan.rst, Spare cells). Global placement ends by placing 41 groups of 13 tied gates (two INVx1, NAND2, NAND3, NOR2, NOR3, AND2x2, OR2x2, XOR2, XNOR2, AO21, OA21, BUFx4f) and a TIELO, with a scan flop in the 20 groups that bring every cell outside the lanes and tree within 30 um of one. The gates and tie nets are dont_touch, and the flops are clocked, on the chains and on the enable tree, with only D tied. ``make compact-check-spares`` holds the groups, mix, tie-offs, open outputs, flops and three distance rules on the placed and routed layouts, and CI runs it with two damaged copies that must fail.
- Hold cells. The router's setup repair also pads every end that misses hold on placement estimates, whatever its options, which gave release 1.4's 422 hold cells in the tree stage. The compact now repairs setup from global routing on, with a 50 ps margin, and none come from the tree stage (runs/compact_hold.rst).
- Lanes. Each lane is held in a box beside the slice of its macro's read port, and the argmin tree between the channels' feet, during global placement (doc/plan.rst, Lane regions, runs/compact_lanes.rst). The routed read-data nets average 9.4 um and reach 19.2 um (12.8 and 32.8 um in release 1.4).
- Global-route overflow. Nets of the output packer and of the tables' own logic cross u_page_table beside its pin rows on M6, the only east-west layer there. The compact holds back 10% of M6 at global routing instead of 25%, and global routing ends with no overflow. A region that moved the packer east of the macro made it far worse and was dropped.
- A fresh review of the spare cells and lane regions gave findings D1 to D8 (doc/design_review.rst). Its fixes: flops chosen by place, a longer reach among the lanes, whose adders a spare cannot join within the margin, the figure check's limit of 250 hold cells for the compact, an 8 ps ECO hold margin after sign-off read +2.07 ps of hold, and old congestion reports cleared before global routing.
- signoff/kvc_compact.toml adds goals of +50 ps setup and +4.0 ps hold, the margin that a later fix can spend.

In run 43 (runs/compact_signoff.rst), ``make compact-signoff SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS with 30 checks passed, and only kvc_compact's rows of runs/signoff.csv changed.

==========================================  ==============================  ==============================
figure                                      release 1.4 (run 29)            release 1.5 (run 43)
==========================================  ==============================  ==============================
setup at SS, hold at FF                     +104.1 ps, +4.3 ps              +109.9 ps, +6.9 ps
power, energy per token-head at TT          45.94 mW, 11,065.5 pJ           45.93 mW, 11,063.6 pJ
static IR drop                              1.46%                           1.41%
hold-repair cells (tree stage)              584 (422)                       191 (0)
read-data nets, mean and longest            12.8 um, 32.8 um                9.4 um, 19.2 um
global-route overflow                       1 track                         none
spare groups, cells, flops                  none                            41, 594, 20
cells routed, routed wire                   28,130, 214,552 um              28,521, 232,914 um
lane-to-tree slack, longest net             +686.9 ps, 42.5 um              +617.4 ps, 82.3 um
==========================================  ==============================  ==============================

In run 46 (runs/release_1_5.rst), ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of 7b8f7cb ran all four designs in 84 minutes. Each gave SIGNOFF PASS with ``"release": true`` and nothing open, the lock check passed, and the record check found every figure equal. kvc's, kvc_eco's and kvc_fast's GDS were still 10f914ea…, ad1929ba… and 1226b903…, and kvc_compact's was 53fc38ad…, as in run 43. The four packages passed their checks, and every ``-bad`` target and ``pin-order-bad`` failed as it must.

Weaknesses that this release adds, each in full in doc/weaknesses.rst: a spare cannot join the lanes' adders within the setup margin, the spare cells are 2.1% of the cells and their flops shift a constant on the chains, the lane regions hold through global placement only and the lane-to-tree nets are longer, the router's setup repair forces the compact to repair setup from global routing on, M6 keeps a smaller reserve, and the energy is still 0.3% under its limit.

Release 1.4
-----------

Release 1.4 is commit 23c92d4. It adds ``kvc_compact``, release 1.2's function at the base grade's 941 ps in a die of 109.512 by 164.268 um (17,989.3 um²), for a slot of at most 18,000 um², 29% less than kvc's 25,236.4 um². kvc, kvc_eco and kvc_fast stay as released and signed off, and their layouts keep their GDS.

- The RTL and bench are kvc's with the readback ECO's patches applied to a copy, as for kvc_eco, so rtl/ and tb/ are unchanged. kvc_compact has its own constraints (kvc's budgets), layout settings, sign-off configuration with the locked limits, views under views/kvc_compact/ and package. ``make compact-TARGET`` runs any target in its build folder.
- The die width is fixed at the widest that keeps the 1.5 aspect under 18,000 um², so the starting utilization follows from the netlist, 65.2%, with the measured lane-to-tree slack as its reason. The macros keep kvc's arrangement, with lane channels of 19.156 um, and the west and east pin spans end under the codebook row's halo (doc/plan.rst, Compact derivative). A separate review of that floorplan gave findings C1 to C8 (doc/design_review.rst).
- ``make compact-route-power`` gives the power at global route at TT with the sustained workload's activity, split into macros, standard cells and clock tree, so that layouts are compared before detailed routing. With kvc's clock buffers the compact drew more than kvc and would have missed the energy limit. BUFx8 and BUFx6f beside BUFx12f took its tree from 3.16 to 2.74 mW at global route (runs/compact_grade.rst, runs 25 to 27).
- The floorplan check holds each grade to its own die and utilization and now also fails on a west or east pin beside a macro or its halo. ``make pin-order`` checks the compact's LEF against kvc's by edge, order and layer, and fails on a copy with two pins swapped and on one with a pin beside a macro. CI places kvc_compact and runs its early sign-off, floorplan checks and the pin-order checks on its committed LEF.
- The README is shorter. The full command list is in doc/commands.rst and each weakness in full in doc/weaknesses.rst.

In run 29 (runs/compact_grade.rst), ``make compact-signoff SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS with 30 checks passed and wrote kvc_compact's 20 figures to runs/signoff.csv. Setup was +104.1 ps at SS and hold +4.3 ps at FF. Power at the sustained workload was 45.94 mW at TT, or 11,065.5 pJ a token-head against the limit of 11,100 pJ, and the static drop was 1.46%. Its pins passed the pin-order check, and ``make compact-handoff`` passed its arrival check 24 of 24 and its package timing check.

==========================================  ==============================  ==============================
figure                                      kvc_compact (run 29)            kvc (run 21)
==========================================  ==============================  ==============================
die                                         17,989.3 um²                    25,236.4 um²
starting utilization, routed row density    65.23%, 53.68%                  46.02%, 30.31%
cells after synthesis, routed               25,382, 28,130                  25,404, 27,741
setup at SS, hold at FF                     +104.1 ps, +4.3 ps              +45.7 ps, +4.2 ps
power, energy per token-head at TT          45.94 mW, 11,065.5 pJ           46.05 mW, 11,093 pJ
static IR drop                              1.46%                           1.20%
hold-repair cells                           584                             126
lane-to-tree slack, longest net             +686.9 ps, 42.5 um              +709.6 ps, 40.5 um
==========================================  ==============================  ==============================

In run 30 (runs/release_1_4.rst), ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of 23c92d4 ran all four designs in 85 minutes. Each gave SIGNOFF PASS with ``"release": true`` and nothing open, the lock check passed, and the record check found every figure equal. kvc's, kvc_eco's and kvc_fast's GDS were still 10f914ea…, ad1929ba… and 1226b903…, and kvc_compact's was fbb4154f…, as in run 29. The four packages passed their checks, and every ``-bad`` target and ``pin-order-bad`` failed as it must.

Weaknesses that this release adds, each in full in doc/weaknesses.rst: the energy is 0.3% under its limit, the compact has 584 hold-repair cells, 422 of them from the setup repair after the clock tree, which also repaired hold on placement estimates, its lanes spill out of the narrower channels and lengthen the read-data nets, its detailed routing started with one track of global-route overflow, the drop could not be judged at placement, and its LVT and SLVT cells were not swapped by slack.

Release 1.3
-----------

.. image:: kvc_fast_layout.png
   :alt: kvc_fast, the routed 1.25 GHz grade, with kvc's floorplan
   :width: 240

Release 1.3 is commit 55fdb4c. It adds a second speed grade, ``kvc_fast``, with the function of release 1.1.1, so its STATUS beat carries no register readback. It is a new implementation for a clock of 800 ps (1.25 GHz) at SS, with kvc's outline and pin places, so that it drops into the base grade's place in a top. kvc and kvc_eco stay as released and stay signed off, and their GDS stay 10f914ea… and ad1929ba….

- Release 1.1.1's routed layout, timed at 800 ps, missed seven register stages by 43.5 to 99.5 ps and no port or macro path (run 22, runs/fast_plan.rst). The RTL is therefore unchanged, and the grade closes by synthesis and layout (doc/plan.rst, Fast grade).
- kvc_fast has its own constraints (800 ps, 319 ps outside on the west edge and 400 ps on the east edge, the base grade's shares), layout settings, sign-off configuration with the locked limits, views under views/kvc_fast/ and package. ``make fast-TARGET`` runs any target in its build folder.
- Synthesis runs at maximum effort for the grade, and kvc keeps medium effort, so kvc's netlist is unchanged. Global placement keeps scan_en unbuffered and repairs setup on placement estimates, which kvc keeps off. Placed setup was +5.3 ps at SS.
- The package scripts take the constraint files, periods and budgets of the grade they package. ``make compare-pins`` compares kvc_fast's LEF with kvc's pin by pin, and ``make signoff`` runs all three designs.

In run 23 (runs/fast_grade.rst), ``make fast-signoff SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS with 30 checks passed and wrote kvc_fast's 20 figures to runs/signoff.csv. Its first run failed on two faults of the make files, which were fixed. Setup was +37.7 ps at SS and hold +3.0 ps at FF. Power at the sustained workload was 54.32 mW at TT, or 11,124.5 pJ a token-head against the limit of 12,200 pJ, and the static drop was 2.20% with the macro powers scaled to 1.25 GHz. Every one of its 610 pins matches kvc's, and ``make fast-handoff`` passed its arrival check 24 of 24 and its package timing check, with each edge's worst port in doc/integration.rst.

In run 24 (runs/release_1_3.rst), ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of 55fdb4c ran all three designs in 65 minutes. Each gave SIGNOFF PASS with ``"release": true`` and nothing open (kvc and kvc_fast 31 checks passed, kvc_eco 32), the lock check passed, and the record check found every figure equal to runs/signoff.csv. The GDS were 10f914ea… for kvc, ad1929ba… for kvc_eco and 1226b903… for kvc_fast, so releases 1.1.1 and 1.2 still build as released. kvc_fast's 610 pins equalled kvc's, and ``make handoff``, ``make eco-handoff`` and ``make fast-handoff`` each passed 24 of 24 and the package timing check, with every ``-bad`` target failing as it must.

=======================================  ==============================  ==============================
figure                                   kvc_fast (run 23)               kvc (run 21)
=======================================  ==============================  ==============================
clock                                    800 ps                          941 ps
cells after synthesis, routed            25,502, 27,869                  25,404, 27,741
standard-cell area                       4,949.0 um²                     4,935.9 um²
SLVT share, LVT share                    5.2%, 41.5%                     5.4%, not recorded
lane-to-tree worst slack, longest net    +550.7 ps, 39.3 um              +709.6 ps, 40.5 um
energy per token-head at TT              11,124.5 pJ                     11,093 pJ
=======================================  ==============================  ==============================

Weaknesses that release 1.3 adds: kvc_fast's hold at FF is +3.0 ps on a codebook macro's write data, whose hold rests on a typical-only view. The package's arrival check takes the budgets from the grade's own constraints, so it no longer holds them against the plan's figures by itself. kvc's and kvc_eco's layouts keep a scan_en buffer tree without loads, left by global placement, which breaks no limit and stays because those layouts are frozen.

Release 1.2
-----------

.. image:: kvc_eco_layout.png
   :alt: kvc_eco, the routed layout of release 1.1.1 with the readback ECO's 228 cells marked in red
   :width: 240

Release 1.2 is commit e82c972. It adds register readback: the STATUS beat carries PAGE_BASE in bits 167:128, NOTIFY_ADDR in 207:168 and RING_LOW in 216:208, with the values in effect for the status request (doc/interface.rst, Register readback). The change is a functional ECO on the routed database of release 1.1.1, and the ECO'd block is signed off as ``kvc_eco`` (signoff/kvc_eco.toml) with its layout frozen against that database. The record is runs/readback_eco.rst.

Release 1.1.1's design, ``kvc``, stays as it was. Its RTL, testbench, constraints and flow scripts are unchanged, ``make`` still builds its routed database with the same GDS, and it stays signed off. ``make signoff`` runs both designs, and ``make eco-handoff`` builds the package of kvc_eco, which carries the readback (doc/integration.rst).

- The ECO's RTL and bench changes are patches in eco/ that make applies to a copy of the frozen sources. The bench gained tests of the reset values, of writes that toggle every bit of each field, of a register write between two status requests, and of status requests with token-heads in flight and under back-pressure. ``make eco-mutants`` plants 16 mutants in the readback logic, and the bench killed all 16.
- The patched RTL is synthesized with the frozen settings, and ``make eco-registers`` proves register by register which registers change. There are 158, the output packer's ``out_data`` and ``skid_data`` bits 133 to 167 and 173 to 216, each shown by a counterexample, with every other register proved equal. Only their fan-in cones are patched, and no register is added.
- The ECO stage checks that the routed database's GDS is release 1.1.1's (10f914ea…), hands the patched netlist to the router's netlist ECO, places the new cells with every kept cell locked, reroutes the changed nets and fills. A repair stage on sign-off's parasitics of the patched layout buffers the two nets that the patch loaded most.
- kvc_eco has its own views under views/kvc_eco/ and its own package (``make eco-handoff``).

In run 20, ``signoff run signoff/kvc_eco.toml --record`` on the candidate gave SIGNOFF PASS with 31 checks passed and wrote kvc_eco's 19 figures to runs/signoff.csv. kvc's rows stayed as they were.

In run 21, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of e82c972 ran both designs in 70 minutes. It gave SIGNOFF PASS for kvc with 31 checks passed and for kvc_eco with 32, each with ``"release": true`` and nothing open. The record check found all 21 figures equal to runs/signoff.csv, and the own checks passed 4 of 4. kvc's GDS is release 1.1.1's (10f914ea…), and kvc_eco's is ad1929ba…. ``make handoff`` and ``make eco-handoff`` then passed the arrival check 24 of 24 and the package timing check, and both ``-bad`` targets failed as they must.

=======================================  =============================  ==================================
ECO figure (run 20)                      value                          goal
=======================================  =============================  ==================================
cells added, patch and repair            228 (224 and 4)                at most 300
cells removed                            20, the except list            only cells that the patch removed
cells resized, cells moved               0, 0                           0 moved
clock tree                               0 changes                      unchanged
nets rerouted                            464
setup at SS, functional and shift        +45.742 ps, +6,535.7 ps        within 2 ps of release 1.1.1
hold at FF, functional and shift         +4.216 ps, +4.216 ps           within 2 ps of release 1.1.1
worst path through the patch             setup +178.1 ps SS,
                                         hold +34.3 ps FF
SLVT share, IR drop                      5.3%, 1.20%                    as in release 1.1.1 (5.4%, 1.20%)
DRC, LVS, scan shift                     0 markers beyond stock,        as in release 1.1.1
                                         clean, 16 chains
throughput, latency                      256 cycles, 268 cycles         256, 268
=======================================  =============================  ==================================

Release 1.1.1 still builds. ``make handoff`` from a clean checkout of 7f28700 gave the same GDS (10f914ea…) and passed its checks (run 19).

Weaknesses left by release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

None of these fails a check, and the weaknesses of release 1.1.1 below hold for kvc_eco as well.

- The stage's scope check counts changed cells against the fan-in cones of the listed registers. A bit's output and skid registers share their data's cone, so leaving one of the two off the list is caught by the register proof, not by the scope check.
- Sign-off's mutant draw put no mutant in the readback lines, so the project's own 16 mutants stand in for it.
- The router rewired 13 nets whose pins the ECO did not change, two of them leaf clock nets at one pin each.
- kvc_eco's package names another reference register than kvc's (runs/readback_eco.rst, section 9).

Release 1.1.1
-------------

Release 1.1.1 is commit 7f28700. In run 18 of runs/, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of that commit gave SIGNOFF PASS with 31 checks passed, ``"release": true`` and nothing open. The record check found all 21 figures equal to runs/signoff.csv, and the own checks passed 4 of 4. ``make handoff`` then passed its arrival check 24 of 24 and the package timing check, and ``make handoff-bad`` and ``make handoff-signoff-spef`` followed (runs/handoff_constraints.rst). What changed is the hand-off package and its checks:

- The package's SDC files read nothing outside the package. ``flow/package_sdc.tcl`` writes them from the source constraints with every port budget counted from the register that sign-off's SDC procedures pick on the routed layout, ``g_lane[5].u_lane.centroid[23]$_DFF_P_/CLK``. Each budget names it, and the header gives it with its arrival against the registers' mean at SS and FF. The manifest no longer lists those procedures, which the packaged files no longer source.
- ``make handoff`` times the package alone, one corner a session, under a trace of the files each session opens, and compares every port with the source constraints. All agreed to 0.0000 ps. The whole block gives setup +41.46 ps at SS and hold +5.23 ps at FF on the package's own parasitics, and +45.71 and +4.18 ps on sign-off's (against sign-off's +45.74 and +4.21 ps).
- ``make handoff-bad`` adds three damaged constraint files for the package timing check and one for the arrival check, and each fails.
- doc/integration.rst gives each edge's worst port slack from that timing, the reference register, and the kit files that the integrator needs.

The routed layout is release 1.1's. The GDS has the same SHA-256 (10f914ea…), the routed block the same 27,738 cells, the views' bodies are byte for byte the same (only their first line names a newer commit), and sign-off's record check found all 21 figures equal to runs/signoff.csv. Release 1.1 (9b000f9) still builds, since ``make handoff`` from a clean checkout of it gave the same GDS and passed its arrival check (run 17). Commit 3f741c3 before it passed the same release run (run 16). 7f28700 changes the packaged SDC header's wording and restamps the views.

Weaknesses of release 1.1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

None of these fails a check.

- Hold at FF has +4.2 ps at sign-off, against +8.1 ps in release 1.0. The flow now repairs hold only where an end is under its margin (5 ps on global routes and after extraction), and on the worst end the flow's timing and sign-off's differ by 1 ps (+5.2 and +4.2 ps). The margin left is small, though positive in both modes.
- Hold on global routes is still repaired in a session that reads the slow and the fast libraries, whose fast delays of some cells (FAx1) are off by up to 5 ps. The ECO after routing reads the fast corner alone and repairs what is left.
- The macros' own clock buffers are hung by placement estimates to arrive 30 ps (SS) before the registers' mean. Routed, in the flow's timing at SS, the macros arrive 16 to 67 ps before the mean (the tables about 44 ps), setup into the macros keeps 189 ps or more, and the timing views' shortest clock path is now a macro's.
- The clear of review case S3 that overtakes an earlier token-head could not be planted as one slip, because two guards hold it. The listed fault removes one of them and lets a register write overtake instead.
- DRC is judged on 52 of the die's 260 windows, as the deck samples them. Power and IR drop rest on typical-only macro views and are estimates.
- The design has about half the 50,000 cells of the requirements. The limits plan 25,400 cells, and no logic was added to reach a size.
- The packaged constraints name the one reference register that sign-off's SDC procedures pick on the package's own parasitics with SS and FF loaded together (+0.077 ps from the registers' mean at SS, -0.122 ps at FF). Sign-off times one corner a session and picks a register at each. An output's slack takes clock reconvergence credit over the clock path that its register shares with the reference register. The package's output slacks therefore differ from those of the source constraints timed one corner a session by -24.3 to +6.5 ps (setup, SS) and -12.4 to +4.0 ps (hold, FF). Inputs differ by 0.55 ps at most, and each edge's worst port by 0.7 ps at most (runs 16 and 18, reported by the package check, not judged). The check holds the package to the source constraints timed as the generator timed them.
- Output budgets take that credit, 11.17 ps at SS and 6.49 ps at FF on 313 of 315 outputs, over the clock path inside the block that a top's registers do not share. doc/integration.rst gives each edge's worst slack with and without it.
- On sign-off's own parasitics those procedures pick another register again, and the package's budgets lie up to 0.16 ps (setup) and 0.18 ps (hold) from the source constraints' (``make handoff-signoff-spef``, a measurement, runs 15, 16 and 18).
- The budget check from the timing views' arcs is a bound. Against the package's timing of the paths, its totals leave about 1 ps less margin on inputs and 44.5 ps less on outputs (doc/integration.rst, Port budgets).
- The paging protocol models were checked for stuck and stutter states, not for liveness, and not at the full 8-beat size.

Release 1.1
-----------

Release 1.1 is commit 9b000f9. In run 14 of runs/, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of that commit ran the whole flow, sign-off with the release bars and the project's own checks. It gave SIGNOFF PASS with 31 checks passed, ``"release": true`` and nothing open (frozen, antenna and levels had nothing to judge), and the own checks passed 4 of 4. ``make handoff`` then built the package and passed its arrival check 23 of 23. Run 12, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of d57696c, gave SIGNOFF PASS with 30 checks passed and wrote the figures that runs/signoff.csv holds, and run 14's record check found every figure equal to them. Run 13, the same on a941b4c, failed only sign-off's rebuilt check, since a later commit to tools/ had changed the source commit that the views name in their first line. 9b000f9 restamps them.

What changed is the layout flow alone (runs/hold_recovery.rst):

- The scan chains are stitched again after the clock tree, with neighbours on one leaf, which took the scan-path repair from 3,112 cells to 76.
- Each macro has a clock buffer of its own higher up its branch, so the macros capture their inputs, whose hold time is 50 ps, before the registers that drive them.
- Input ports are buffered with the delay cell HB4xp67, which gives their paths hold against a minimum delay of zero.
- Hold is repaired from global routes on, not on placement estimates, and only where an end is under its margin.
- Port budgets are read again once a stage has parasitics, so that the flow picks its reference register at the mean arrival as sign-off does. Picked before the parasitics, it had made one input's hold 6.5 ps better in the flow than at sign-off, the kind of single-end difference that release 1.0 listed.

===========================================  ==================================  ==================================
figure                                       release 1.0 (b9c25a3)               release 1.1
===========================================  ==================================  ==================================
hold-repair cells in the routed block        4,763 (SI 3,112, D 706, SRAM 655,   126 (SI 76, D 42, SRAM 7,
                                             other 278, mixed 12)                other 1)
standard cells, routed                       32,320                              27,741
standard-cell area                           5,292.7 um²                         4,935.9 um²
power, sustained workload (TT)               46.17 mW                            46.05 mW
setup at SS, functional                      +38.6 ps                            +45.7 ps
hold at FF, functional and shift             +8.1 ps                             +4.2 ps
===========================================  ==================================  ==================================

What stays open fails no check and is listed under release 1.1.1 above.

Completion figures
~~~~~~~~~~~~~~~~~~

The figures are at SS, from the routed figures of run 18 (the same as runs 12 and 14).

==========================================  ===========  =================================================================================
figure                                      value        where
==========================================  ===========  =================================================================================
lane to tree, worst setup slack             +709.6 ps    from ``g_lane[7].u_lane.distance[2]`` to ``u_argmin_tree.distance[128]``
lane to tree, longest routed net            40.5 um      ``_1537_``, of 604 nets between the lanes and the tree
inside a lane, worst setup slack            +41.5 ps     from ``g_lane[1].u_lane.square[32]`` to ``g_lane[1].u_lane.distance[16]``
inside the tree, worst setup slack          +92.0 ps     from ``u_argmin_tree.quad_distance[57]`` to ``u_argmin_tree.min_lane[0]``
latency, sustained workload                 268 cycles   first key beat to first output beat, against a bound of 270
==========================================  ===========  =================================================================================

The lane-to-tree stage is a register stage with wires alone, from each lane's distance register to the tree's input register, so its slack is large. The lanes' own square-to-distance stage is the worst of the design, at +41.5 ps in the flow's own parasitics, and sign-off gives the whole design +45.7 ps.

Release 1.0
-----------

Release 1.0 is commit b9c25a3, and its release run is run 8 (runs/release.rst). Its successor 3c91a36 changed only documents and the GDS writer (which no longer writes dates). ``make route`` of 3c91a36 in a fresh folder gave the same routed summary as release 1.0 (32,320 cells, 5,292.7 um², setup +32.3 ps and hold +8.3 ps in the flow's timing). The landed repository holds no tag for either release. Its figures stand beside release 1.1's in the table above.
