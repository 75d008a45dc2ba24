Release 1.8: the parser's admission mend in all six designs
===========================================================

The input parser let a beat 0 in too early when it came right behind a stray beat, a reserved command or a codebook beat that was written at once. Each of those beats set ``in_ready`` for the next cycle from its own tag alone, so the beat 0 behind it was taken while a pass still ran, or with both result entries full, and waited in the input register. Its transfer starts the latency count, so that token-head reached 514 cycles against the bound of 270. The mend asks for ``admission_ok`` in all three terms of the parser's ``quick`` (rtl/kvc_input_parser.sv). When a beat 0 could not be admitted, ``in_ready`` now falls for one cycle and the offered tag decides, as when nothing transfers.

The parser is shared by all six designs, so each was laid out again: kvc, kvc_fast, kvc_compact and kvc_wide by their flows, kvc_eco by the readback ECO on kvc's new layout, and kvc_compact_a1 by revision A1's metal fix on kvc_compact's new layout.

The bench
---------

The locked testbench gained two checks. The malformed run sends a token-head and, while its pass runs, a stray beat, reserved command 5 or reserved command 7, then a second token-head back to back. The backpressure run fills both result entries with the output stalled, sends a codebook beat that is written at once, then a token-head, and releases the output 200 cycles later. On the RTL before the mend, sign-off's bench check failed both, and its pending list held the two rows. On the mended RTL it passed all 15 items, so the two rows came out of tb/pending:

::

    FAIL  bench        15 of 17 items passed
            fail pending/run/test=malformed,seed=8: nothing fails under the pending row ...: remove the row
            fail pending/run/test=backpressure,seed=2: nothing fails under the pending row ...: remove the row

The mutants check then noted one survivor of the control set, mutant 100, which inverts ``codebook_write_ready`` in the new term ``codebook_write_ready & admission_ok``. On an idle block it makes a codebook load take three cycles a beat, which no check of the locked bench times. kvc_eco's bench patch (eco/readback_tb.patch) now checks that a whole codebook loaded into an idle block transfers a beat every cycle. On a copy with the mutant, the codebook run failed with ``codebook beat 1 of an idle load taken 3 cycles after the one before (511 of 511 beats late)``, and the same copy with the old patch passed all 15 items. ``make eco-bench`` then caught 30 of 30 mutants and 20 of 20 control mutants. kvc's and kvc_fast's sign-offs run the locked bench alone, and there mutant 100 still survives (control mutants 95%).

The layouts
-----------

==================  ==========================================  ===================  ===========================
design              how it was made                             GDS (sha256)         flow, setup SS / hold FF
==================  ==========================================  ===================  ===========================
kvc                 its flow, scan_en kept out of placement     35336351…            +35.9 / +5.3 ps
kvc_eco             readback ECO on kvc's layout                19a1ecad…            +35.9 / +5.1 ps
kvc_fast            its flow                                    d30012c9…            +27.4 / +5.1 ps
kvc_compact         its flow, clock as set after runs 62, 66    a7db4b9b…            +64.9 / +8.1 ps
kvc_compact_a1      A1's metal fix on kvc_compact's layout      152bfc5b…            +64.9 / +8.1 ps
kvc_wide            its flow                                    bfb146f4…            +79.4 / +8.2 ps
==================  ==========================================  ===================  ===========================

Every flow routed with 0 violations. kvc_compact's global placement placed 43 spare groups with 21 flops (41 and 20 in release 1.5), and ``make compact-check-spares`` passed on the placed layout. The failing case that removes group 03 could not be made at first, since that group's flop now ends chain 14 and closing the chain rewires ``scan_out_buffer_14``, which is dont_touch. The damage script now lifts dont_touch for that rewiring, and the case then failed as it must (``group 03 missing``).

Run 60, kvc's first sign-off
----------------------------

The first whole sign-off of kvc's new layout failed one check:

::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 12 pins over; worst u_page_manager.u_notify_gate.u_cell/SE 0.3242 ns (at most 0.32)

The twelve pins hung on one net, driven by an INVx1 (``rebuffer6``) that timing-driven placement had put on ``scan_en``. No mode times ``scan_en``, since it is constant in both, so the flow's timer gave those pins 15.8 ps and no repair saw them. kvc had kept ``scan_en`` open to buffering only so that its released layout would not move, and every other design already kept it out of placement. kvc now does too (flow/settings.tcl), and its enable tree is the stitch step's, BUFx2 buffers with at most 26 loads each. Its flow gave setup +35.9 ps and hold +5.3 ps, and the GDS of kvc_compact and kvc_wide rebuilt byte for byte after the change.

kvc_eco's ECO on kvc's new layout
---------------------------------

The readback ECO (eco/readback.mk) starts from kvc's routed database, now GDS 35336351…. Its first run on the new layout stopped in the placement check with 22 cells off the site grid. The patched netlist holds gates whose names belong to other gates of the routed netlist, and the router's netlist ECO brought those gates in by changing the routed cell of that name in place, which the stage listed as 15 resized and 22 moved cells. scripts/scan_like_layout.py now gives such gates the suffix ``_rb`` (10,203 of them, most never brought in), and eco/readback.tcl holds a cell for placement only where it stood in the start with its master. The router's log lines are in tools/logs/readback_eco_1_8.txt.

=========================  =======  =======  =======  =====  ==============================
stage                      added    removed  resized  moved  note
=========================  =======  =======  =======  =====  ==============================
patch (eco/readback.tcl)   212      86       0        0      75 register inputs changed
repair                     4        0        0        0      BUFx2 and three BUFx3
=========================  =======  =======  =======  =====  ==============================

The 86 removed cells are the frozen table's except list in signoff/kvc_eco.toml. Release 1.2's ECO removed 20 cells, since its synthesis numbered the gates of the two netlists alike in more places. The kvc_eco GDS is 19a1ecad…, and setup and hold on the flow's extraction stayed at +35.9 ps and +5.1 ps.

In run 65, kvc_eco's first sign-off on this ECO, the repair had instead resized a cell of kvc's layout, ``remap1963``, from NAND2x1 to NAND2x2 and moved it by 0.216 um, since it drives a net of the patch. The frozen check and the goal of no moved cell failed on it, and every other check passed:

::

    FAIL  frozen       5 of 6 items passed
            fail placement: 1 changes: remap1963 (was 83.97 58.86 R0, is 83.754 58.86 R0)
    SIGNOFF FAIL kvc_eco (not signed off): 29 passed; failed: frozen, goals

The repair stage (eco/readback_repair.tcl) now makes every cell in place dont_touch while the router repairs, so it can only add buffers, and the table above is from that stage.

Revision A1 on kvc_compact's new layout
---------------------------------------

A1's map (eco/ring_low_fix.tcl) names nets of A0's netlist, and on the compact's first new layout (GDS 28b10dbe…) its first net was gone. The map was made again from the new netlist. The ring-low register's D cone reads only the nine ``ring_count`` QN nets, the nine ``ring_low`` QN nets and the reset, and over all 2^18 values it equals ``count < low`` out of reset, evaluated with each cell's function from the SS libraries. Which nine nets hold the count was settled from the flops' own next states (``ring_low`` loads ``beat_data``, ``ring_count`` steps by one). The count nets are the inverters after four of the QN nets and the QN of the other five, and RING_LOW bits 0 and 1 are read after the two inverters that timing repair put behind their QN. Groups 11, 15, 17, 18 and 22 give the 16 gates (doc/revision_a1.rst). The evaluator was a scratch script and is not in the project.

After runs 62 and 66 the compact was laid out twice more, with its macros clocked 60 ps ahead and then with its clock leaves aiming at 45 ps (below), and global placement did not change. Every net of the map kept its role, which the same evaluation showed on the first of the two and a trace of the repair inverters on the second. On the first, the finish's router check of the spliced layout found 5 violations at one spot on M3 and V3, between the branches of RING_LOW bits 3 and 5. Their pins had landed 75 nm apart on segments of their own nets, and both branches took the same M3 track. The scratch route had marked them too, among the markers at the cut pieces of branched nets that are not judged. The XNOR2 of group 18 is symmetric, so bit 3's net moved to its A input. On the second, the finish's wiring check found an overlap on net862: its branch ran 15 nm past its pin along the net's own M4 wire. The splice (scripts/splice_routes.py) now also leaves out a branch wire that lies on a kept wire of its net, on the same layer and line, and the finish then found no wiring fault and 0 router violations.

==================================  =====================================================
figure (A1 on A0 a7db4b9b…)         value
==================================  =====================================================
GDS                                 152bfc5b…
changed masks                       V1, M2, V2, M3, V3, M4 (M1 and V4 to M9 as A0's)
nets rerouted, scratch wire         40 (16 new, 24 with other pins), 332 um
spare cells used                    16 of groups 11, 15, 17, 18 and 22
register D, flow's extraction       setup +64.9 ps and hold +8.1 ps for the whole block
scratch route's own markers         126, at the cut pieces of branched nets (old A1: 79)
router's check of the spliced DEF   0 violations, 0 wiring faults
==================================  =====================================================

On A0 a0b0528a…, the tie fault and the resized-spare fault failed equivalence (``1 of 7702 registers' next states differ``) and the frozen check (``base_layers: 2 changes``) as they must. On the final A0 they run in A1's sign-off (run 67).

Run 62, kvc_compact's first sign-off
------------------------------------

The first whole sign-off of the compact's new layout (``make compact-signoff SIGNOFF_FLAGS=--record``) failed the energy limit by 5 pJ, and the project's figure check failed it on hold cells:

::

    FAIL  goals        7 of 8 items passed
            fail energy_per_token_head_pj: 11105 (at most 11100)
    hold-repair cells                       457            at most 250        FAIL
    hold-repair cells by kind of end        SI 175, D 20, SRAM 259, other 3

Setup was +78.6 ps at SS and hold +6.5 ps at FF, and every other check passed. Of the 457 hold cells, 259 padded the macros' inputs, 193 of them from the repair on global routes, where release 1.5's layout had 86. The macros were clocked 30 ps ahead of the registers' mean, and the worst setup into a macro input had +154 ps on the flow's parasitics. As in kvc_wide (runs/wide_floorplan.rst, run 56), the compact now clocks its macros 60 ps ahead (flow/kvc_compact.tcl). Global placement and its 43 spare groups did not change.

========================================  ======================  ======================
figure (the flow's own timer)             macros 30 ps ahead      macros 60 ps ahead
========================================  ======================  ======================
setup at SS, hold at FF                   +61.0 ps, +8.1 ps       +61.9 ps, +8.1 ps
hold-repair cells (SI, D, SRAM, other)    457 (175, 20, 259, 3)   237 (178, 59, 0, 0)
routed cells                              28,948                  28,697
GDS                                       28b10dbe…               a0b0528a…
========================================  ======================  ======================

Run 66, kvc_compact's second sign-off
-------------------------------------

With the macros clocked 60 ps ahead, the energy rose to 11,112 pJ, and the run was stopped after the goals check:

::

    FAIL  goals        7 of 8 items passed
            fail energy_per_token_head_pj: 11112 (at most 11100)

The hold cells had drawn 0.011 mW in all, so they had not been the cause. By instance, the clock buffers drew 2.63 mW against kvc_wide's 2.42 mW. The tree builder had aimed its leaves at the libraries' 37.5 ps, and where rows had room it reached it, with 654 buffers, 582 of them leaves, where release 1.5's compact took 490 and reached 42.3 ps. kvc_wide's tree reached 45.0 ps with 501 buffers and met hold, so the compact's leaves now aim at 45 ps (flow/kvc_compact.tcl, passed on by the tree hook).

========================================  ======================  ======================
figure                                    leaves at 37.5 ps       leaves at 45 ps
========================================  ======================  ======================
clock buffers (leaves), skew              654 (582), 15.2 ps      504 (451), 22.4 ps
setup at SS, hold at FF (flow)            +61.9 ps, +8.1 ps       +64.9 ps, +8.1 ps
hold-repair cells                         237                     174
power at TT (sign-off's power check)      46.13 mW (run 66)       45.82 mW
energy a token-head                       11,112 pJ               11,038 pJ
GDS                                       a0b0528a…               a7db4b9b…
========================================  ======================  ======================

The 45.82 mW came from ``signoff run --only power`` on the new layout, with its own folder, while kvc_eco's whole sign-off ran.

Sign-off with --record, runs 61 to 70
-------------------------------------

Each design was signed off with ``make signoff GRADE=kvc``, ``make fast-signoff``, ``make compact-signoff``, ``make a1-signoff``, ``make wide-signoff`` or ``make signoff-eco``, with ``SIGNOFF_FLAGS=--record``, one at a time. Each took 22 to 26 minutes, and each wrote only its own rows of runs/signoff.csv.

==================  ===  ===================  ================  ============  =====  ===============  ===============
design              run  verdict              setup, hold       energy at TT  drop   cells, routed    hold cells
==================  ===  ===================  ================  ============  =====  ===============  ===============
kvc                 63   PASS, 30 checks      +40.2, +3.5 ps    11,127.4 pJ   1.20%  27,708           254
kvc_eco             68   PASS, 31 checks      +40.2, +3.5 ps    11,127.8 pJ   1.20%  27,838           254
kvc_fast            61   PASS, 30 checks      +32.8, +4.0 ps    11,122.3 pJ   1.41%  28,080           361
kvc_compact         69   PASS, 30 checks      +72.5, +6.7 ps    11,038.5 pJ   1.46%  28,461           174
kvc_compact_a1      70   PASS, 31 checks      +72.5, +6.7 ps    11,038.5 pJ   1.46%  28,461           174
kvc_wide            64   PASS, 31 checks      +90.6, +6.9 ps    11,071.3 pJ   1.23%  28,416           133
==================  ===  ===================  ================  ============  =====  ===============  ===============

The energy limit binds kvc_fast (12,200 pJ), kvc_compact, kvc_compact_a1 and kvc_wide (11,100 pJ); kvc's and kvc_eco's energy is their power over 256 cycles of 941 ps, which no limit of theirs judges. The project's own checks (scan shift, the reset check on RTL and netlist, and the routed figures) passed 4 of 4 after each run. kvc_eco's frozen table found 216 cells added, 86 removed, none resized or moved, and its goals held its timing within 2 ps of run 63. kvc_compact_a1's frozen table found no cell added, removed, resized or moved and 40 nets rerouted, its three faults were caught, and its routed netlist was proved equal to A1's RTL. kvc_eco's run gave:

::

    PASS  frozen       6 of 6 items passed
    PASS  goals        11 of 11 items passed
    PASS  faults       2 of 2 items passed
    signoff-eco: SIGNOFF PASS kvc_eco: 31 passed; not applicable: antenna, levels, record

kvc_fast's hold cells rose from 108 in run 23 to 361, 51 of them at the macros' inputs, and its hold at FF is +4.0 ps on a scan input of the parser. Its macros are still clocked 30 ps ahead; that was not changed in this release.

Run 67, the six GDS from a clean clone
--------------------------------------

A clean clone of bfb7e89 in a folder of its own ran ``make gds``, ``compact-gds``, ``fast-gds``, ``wide-gds``, ``eco-gds`` and ``a1-gds``, each twice, in 16 minutes. Every GDS came out as signed off:

::

    35336351f489b41728dc…  kvc             19a1ecad4a4204726ee2…  kvc_eco
    d30012c95db44b91af8c…  kvc_fast        a7db4b9bb978ca4f7904…  kvc_compact
    152bfc5b76d1f41472c5…  kvc_compact_a1  bfb146f4c48954ab434c…  kvc_wide

Hand-off packages and the project's checks
------------------------------------------

``make handoff``, ``eco-handoff``, ``fast-handoff``, ``compact-handoff``, ``a1-handoff`` and ``wide-handoff`` built each package on its final layout and passed the arrival check 24 of 24 and the package timing check, and each ``-bad`` target failed as it must. On the compact's final layout ``compact-check-spares`` (placed and routed), ``compact-check-spares-bad``, ``compact-check-floorplan``, ``a1-spares`` (16 used, 564 left), ``a1-spares-bad``, ``a1-changed-layers`` and ``pin-order`` passed. ``wide-check-spares-routed`` failed on one clock buffer, ``clkbuf_leaf_51_clk``, 34.14 um from a group with a flop (limit 32 um); the placed check passed.

CI
--

``make test`` now runs its stages in six chains, at most four side by side (scripts/test_chains.sh), with the early constraint checks of kvc, kvc_fast, kvc_compact and kvc_wide on their placed DEFs. On a clean clone of df009fa with an empty HOME it passed 24 of 24 stages in 313 s while a sign-off ran beside it, on a clone of bb62bd9 in 276 s, and on a clone of 357b0b8 in 1,143 s while five DRC draws ran beside it, when each early check took about 355 s instead of 90 s. An earlier clone failed ``compact-check-spares-bad``, whose damage script could not yet make its case on the new layout.

DRC of A1's changed windows
---------------------------

Sign-off's DRC draws 38 of A1's 187 windows of 10 um a run, and 12 windows hold a changed wire (make a1-changed-layers). Run 70's draw covered 6 of them. Fourteen more draws, ``signoff run signoff/kvc_compact_a1.toml --only drc --seed N`` for N = 2 to 15, each with its own ``--out`` and five side by side, all passed with no marker beyond the stock rules (18,030 to 21,141 stock markers a draw, which are not judged). ``make a1-drc-windows`` with the 15 draws' folders:

::

    window 7 5 (M2 V2 M3 V3 M4): seeds 5, 6, 8, 9
    window 8 3 (M2 V2 M3 V3 M4): NOT DRAWN
    window 8 4 (M2 V2 M3 V3 M4): seed 10
    needed: 12 windows, 11 drawn, 1 not drawn

Window (8, 3) was drawn by none of them, and its changed wires are unchecked by DRC.

Not run
-------

No ``--release`` run was made. ``make handoff-signoff-spef``, extra DRC draws and ``wide-bench-lanes8`` were not run in this release.
