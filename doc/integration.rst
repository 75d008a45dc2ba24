Integration notes
=================

Eranthis-KVC is delivered as one flat hard macro, ``kvc``, for the NPU's top level. This page lists what the integrator receives, how each view is meant to be used, and what the top must provide. The ports and their behaviour are in Eranthis-KVC interface, and the budgets and the floorplan in Eranthis-KVC plan. Figures come from the layouts of release 1.8, kvc's from its sign-off in run 63 and from ``make handoff`` on the same layout, and the other blocks' from their own sign-offs and packages (sections below). A figure that release 1.8 did not measure again names the run that did.

Six packages
------------

The integrator can choose from six blocks. kvc, kvc_eco and kvc_fast have the same outline and pin places, and kvc and kvc_eco also share the clock tree and the placement of every kept cell. kvc_fast is a layout of its own for an 800 ps clock. kvc_compact is a layout of its own at 941 ps in a smaller die, with kvc's pin edges, order and layers. kvc_compact_a1 is a metal change of kvc_compact, and kvc_wide a layout of its own in the compact's outline and pins:

==============  ==========================================  =========  ==========================================
block           package                                     clock      function, STATUS beat
==============  ==========================================  =========  ==========================================
kvc             ``make handoff``, build/handoff/kvc/        941 ps     release 1.1.1, bits 255:128 zero
kvc_eco         ``make eco-handoff``,                       941 ps     release 1.2, PAGE_BASE, NOTIFY_ADDR and
                build/kvc_eco/handoff/kvc/                             RING_LOW in bits 216:128
                                                                       (Eranthis-KVC interface, Register
                                                                       readback)
kvc_fast        ``make fast-handoff``,                      800 ps     release 1.1.1, bits 255:128 zero
                build/kvc_fast/handoff/kvc/
kvc_compact     ``make compact-handoff``,                   941 ps     release 1.2, as kvc_eco
                build/kvc_compact/handoff/kvc/
kvc_compact_a1  ``make a1-handoff``,                        941 ps     release 1.2, as kvc_eco, with revision
                build/kvc_compact_a1/handoff/kvc/                      A1's ring-low level
kvc_wide        ``make wide-handoff``,                      941 ps     as kvc_compact_a1
                build/kvc_wide/handoff/kvc/
==============  ==========================================  =========  ==========================================

Every package is made from the block's layout of release 1.8, whose input parser has the admission mend (Release 1.8: the parser's admission mend in all six designs). kvc_eco, kvc_compact, kvc_compact_a1 and kvc_wide carry the readback. kvc_fast has release 1.1.1's function, so a top that reads the registers back through the STATUS beat must take one of the other four at 941 ps. The packages of kvc and kvc_eco hold the same ten files under the same names, since the module is ``kvc`` in both. The others hold the same files with their constraints named after the design: kvc_fast_func.sdc and kvc_fast_shift.sdc, kvc_compact_func.sdc and kvc_compact_shift.sdc (also in kvc_compact_a1's package), and kvc_wide_func.sdc and kvc_wide_shift.sdc. Each MANIFEST.txt names the commit and the routed DEF that made it. The views of every block are also committed under views/, kvc's at the top and the others' in a folder named after the design. What this page says of the package holds for all six, with the figures of kvc unless the sections of the later releases below give the others'.

The package
-----------

``make handoff`` builds everything from a clean checkout and puts the package in build/handoff/kvc/. Its MANIFEST.txt gives each file's purpose and SHA-256, the commit, and the hashes of the flow run and of the routed DEF that made it. The same target then runs an arrival check on the folder, the one an integrator can repeat on receipt (``python3 scripts/check_handoff.py FOLDER``). It checks every pin of the abstract against the edges and layers of the plan, the outline of the frozen die, the supply pins, the ports and arcs of the three timing views, the SS port budgets, the netlist's ports against the abstract, that the SPEF names the netlist's nets, and that every port budget of the SDC files names the reference register of their header. Last, it runs the package timing check (Port budgets, below). The check takes each mode's period and the port budgets from the source constraints that the package was written from, which are kvc's unless others are named. kvc_fast's package (``make fast-handoff``, build/kvc_fast/handoff/kvc/) holds its constraints as kvc_fast_func.sdc and kvc_fast_shift.sdc and is checked with ``--func-sdc constraints/kvc_fast_func.sdc --shift-sdc constraints/kvc_fast_shift.sdc``.

==================  ===========================================================================
file                use
==================  ===========================================================================
kvc.gds             layout for the top's GDS merge; the fakeram macros are cells with no layout
kvc.lef             abstract for the top's floorplan and routing
kvc_ss.lib          timing at SS (0.63 V, 100 C) for setup at the top
kvc_tt.lib          timing at TT, for power and typical estimates
kvc_ff.lib          timing at FF, for hold at the top
kvc.v               routed netlist with scan and the clock tree, for flat timing and LVS
kvc.spef            parasitics of the routed netlist, for flat timing
kvc_func.sdc        functional constraints (941 ps), budgets from the reference register
kvc_shift.sdc       scan shift constraints (10 ns), budgets from the reference register
kvc_boundary.tcl    drivers, loads and derates, sourced by both SDC files
==================  ===========================================================================

The abstract and the three timing views are also committed under views/, so that a release can be compared with the last one. Sign-off holds the committed copies equal to a fresh build, and each begins with a line that names its generator and the commit of its sources.

Each timing view is written in a session with only its own corner loaded and from constraints without the driving cells, so the fast view carries the fast clock-to-output and no driver delay is folded into the arcs. The views are written with the clock propagated, so every arc counts from the ``clk`` pin and includes the block's insertion delay.

The two SDC files read nothing but ``kvc_boundary.tcl``, beside them. They are written by ``flow/package_sdc.tcl`` from the project's source constraints, which differ only in how a budget finds its reference register. The source constraints ask the sign-off SDC helper for it as they are read; the packaged files name it literally in every budget (``-reference_pin``) and set the clock propagated, as the helper did. Their header names the generator, the commit of its sources, the checksum of the source file that the layout and views were made from, and the reference register with its clock arrival against the registers' mean:

=======================================  ========================================================================
reference register (clock pin)           ``u_output_packer.g_entry[1].g_index[3].subvector_index[3]$_DFF_P_/CLK``
arrival against the registers' mean, SS  -0.056 ps (mean 232.596 ps)
arrival against the registers' mean, FF  +0.141 ps (mean 139.401 ps)
=======================================  ========================================================================

The helper picked this register on the package's own netlist and parasitics, with SS and FF loaded together, as the register whose larger distance from the two corners' means is the smallest. Sign-off times each corner in a session of its own, in which the helper takes the register nearest that corner's mean, and on its own extraction (Port budgets, below).

To time the block alone, the integrator needs, beside the package, the kit's Liberty files of the standard cells and of the two SRAM macros, all from the kit's NLDM library folder:

- SS, for setup: ``asap7sc7p5t_AO_*_SS_nldm_211120.lib.gz``, ``asap7sc7p5t_INVBUF_*_SS_nldm_220122.lib.gz``, ``asap7sc7p5t_OA_*_SS_nldm_211120.lib.gz``, ``asap7sc7p5t_SIMPLE_*_SS_nldm_211120.lib.gz`` and ``asap7sc7p5t_SEQ_*_SS_nldm_220123.lib``, each for RVT, LVT and SLVT (15 files);
- FF, for hold: the same 15 files with ``FF`` in place of ``SS``;
- at both corners: ``fakeram_256x128.lib`` and ``fakeram7_256x32.lib``, which are typical views only and take the 10% derates of ``kvc_boundary.tcl``.

No other file is read. A top that times the block from the Liberty views needs none of these.

Clock
-----

The block has one clock, ``clk``, on the south edge. It drives a buffered tree inside, with its own clock gates, and the top sees a single pin.

==========================================  =================  =================
figure                                      SS                 FF
==========================================  =================  =================
clk pin capacitance                         2.855 fF           3.312 fF
mean clock arrival at the registers         232.6 ps           139.4 ps
shortest to longest clock path in the view  164.3 to 252.3 ps  104.6 to 151.8 ps
==========================================  =================  =================

The capacitance and the clock paths come from the package's timing views, the paths over clock transitions up to 40 ps. The mean arrivals are those that the package's generator found on the package's netlist and parasitics, and sign-off found 233.1 ps and 140.0 ps on its own extraction (run 63). The six macros have clock buffers of their own higher up the tree, so that they capture their inputs before the registers that drive them (Hold recovery (release 1.1)). On release 1.1's layout the shortest paths in the view were the macros' (run 12), and release 1.8 did not trace which clock pin ends them. The top should balance its own registers against the mean arrival when it places the block on its tree.

Port budgets
------------

The port budgets count from the mean clock arrival at the block's registers, through the reference register above. The top may use 375 ps of each 941 ps cycle outside the block on the west edge (``in_*`` and ``in_ready``) and 470 ps on the east edge (``out_*`` and ``irq_ring_low``), and the block keeps the rest less 28 ps of setup uncertainty. The scan ports take 470 ps in the functional mode and 3,000 ps of 10 ns in shift.

``make handoff`` times the package's own ``kvc.v`` and ``kvc.spef`` with its own SDC files, one corner a session (setup at SS, hold at FF) in both modes, in sessions that may open nothing but the package, the library files above, the session script and its report (the system's trace of each session shows what it opened). It times the same netlist and parasitics again with the source constraints, and fails if any port's worst setup or hold slack differs by more than 0.1 ps, or if a port has no timed path where the constraints give it one. In release 1.8's hand-off every port agreed to 0.0000 ps. The worst port slack of each edge in the functional mode, from that timing:

==========  ========================  ===========  ========================  ===========
edge        worst setup, SS           less credit  worst hold, FF            less credit
==========  ========================  ===========  ========================  ===========
west, in    +110.0 ps (in_tag[6])     +110.0 ps    +6.1 ps (in_data[0])      +6.1 ps
west, out   +161.1 ps (in_ready)      +149.9 ps    +55.8 ps (in_ready)       +49.3 ps
east, in    +98.5 ps (out_ready)      +98.5 ps     +17.8 ps (out_ready)      +17.8 ps
east, out   +151.5 ps (irq_ring_low)  +140.3 ps    +27.9 ps (out_data[207])  +18.1 ps
south, in   +215.1 ps (scan_in[10])   +215.1 ps    +11.7 ps (scan_in[3])     +11.7 ps
south, out  +205.6 ps (scan_out[0])   +194.4 ps    +40.7 ps (scan_out[14])   +30.9 ps
==========  ========================  ===========  ========================  ===========

An output's budget counts to the reference register's clock pin, so the timer removes the clock reconvergence pessimism over the clock path that the port's register shares with that register. At the worst output of each edge this credit is 11.21 ps at SS (setup), and at FF (hold) 6.51 ps for in_ready and 9.83 ps for out_data[207] and scan_out[14]. The check prints the credit of each edge's worst port only, so the other outputs' credits were not recorded. A top's own registers do not share that path, so the columns "less credit" give each edge's worst slack with the credit taken off (an input's budget gets none). These come from the same report, one path a port; the check does not judge them.

The check loads SS and FF together when it times the source constraints, as the generator did, so that the helper picks the same register. Timed one corner a session, as sign-off times, the helper picks the register nearest that corner's mean, and the package's port slacks differ from the source constraints' by −1.66 to 0.00 ps (setup) and −0.65 ps (hold) on inputs, but by −1.8 to +32.1 ps (setup, SS) and −6.6 to +16.6 ps (hold, FF) on outputs, since the credit above depends on the register (reported by the check, not judged). Each edge's worst port moves by 2.4 ps at most.

Hold is met with the top's minimum delays of zero. The input ports are buffered with a delay cell, which gives their paths that hold inside the block. ``rst_n`` is bounded by a 470 ps maximum delay from the pin to the first synchronizer flop and has no hold check. ``in_tag[11]`` is read by nothing, and its pin has no load, so no path leaves it. In shift, ``scan_en`` and ``rst_n`` are held by case analysis and have no path either.

For the whole block this timing gives setup +35.93 ps at SS and hold +5.26 ps at FF, where sign-off gave +40.2 and +3.5 ps (run 63). The package's SPEF is the flow's, and sign-off extracts afresh. On release 1.1's layout the same timing with the parasitics that sign-off had extracted (``make handoff-signoff-spef``, a measurement, runs 14, 16 and 18) came within 0.03 ps of sign-off's figures, so the difference was the extraction's. On those wires the helper picked another reference register, whose budgets lay up to 0.16 ps (setup) and 0.18 ps (hold) from the package's. That measurement was not made on release 1.8's layout.

The arrival check also adds the SS view's arcs to the budgets, for a top that times the block from its views. The sum is built from arcs, not from a timing of the paths, and it does not bound the input paths. On release 1.8's layout ``make handoff`` gave:

=========  ============  ==========================  ==============  ===============
edge       worst port    arc at SS                   budget outside  total of 913 ps
=========  ============  ==========================  ==============  ===============
west, in   in_tag[6]     setup 161.7 ps              375 ps          789.0 ps
west, out  in_ready      clock-to-output 558.5 ps    375 ps          769.2 ps
east, in   out_ready     setup 83.6 ps               470 ps          805.9 ps
east, out  irq_ring_low  clock-to-output 477.2 ps    470 ps          782.9 ps
=========  ============  ==========================  ==============  ===============

The view's arcs count from the ``clk`` pin while the budgets count from the registers' clock, and each is the worst entry over clock and data transitions up to 40 ps. So the total adds the longest clock path (252.3 ps) to an input's setup and takes the shortest (164.3 ps) from an output's clock-to-output. The package timing of the same hand-off gave the same four ports +110.0 ps (in_tag[6]), +161.1 ps (in_ready), +98.5 ps (out_ready) and +151.5 ps (irq_ring_low). The margin that the totals leave (913 ps less the total) is therefore 14.0 ps (west) and 8.6 ps (east) larger than the path timing's on inputs, and 17.3 ps (west) and 21.4 ps (east) smaller on outputs. A top that times its inputs from the views alone sees more slack than the paths have.

Reset
-----

``rst_n`` is asynchronous and synchronized inside through two plain flip-flops, with both edges taking effect two clocks later. Hold it low for at least three clock cycles so that both synchronizer stages see it. ``in_ready`` and ``out_valid`` fall, and ``irq_ring_low`` rises, at the edge at which the block enters reset. After the reset ends the page table is cleared in 256 cycles, and ``in_ready`` rises when the clear is done, at the 257th edge after the edge at which the block leaves reset. The top must not count on ``in_ready`` earlier.

Test
----

``scan_en`` selects shift at 100 MHz over 16 chains from ``scan_in[i]`` to ``scan_out[i]``, 480 or 481 flops each (7,685 in all). Each scan flip-flop inverts, since the kit's scan flip-flop has only an inverted output, so a chain inverts or not according to its length. ``rst_n`` must stay high during shift, and the two synchronizer flops are not on the chains. scan_en also opens every clock gate of the block.

Power
-----

VDD and VSS enter on the M9 straps, 1.6 um wide at a 21.6 um pitch, which are the block's supply pins. The sustained workload draws 46.2 mW with the clock at 941 ps, in sign-off's power analysis at the typical corner (run 63), with the SRAM macros counted at 3.0 mW (codebook) and 1.0 mW (tables) each, as the specification gives. Sign-off puts 32.0 mW of it in the macros and 3.1 mW in the clock tree, and the cells' leakage at that corner is 0.8 mW. Fed from every M9 strap, the block's own static drop is 1.20% of the supply on VDD and 1.17% on VSS against the limit of 3%. The drops of the top's grid and of the block add, so the top has 1.8% of the supply left for its own path to the straps if the chip-level budget is also 3%.

The SRAM macros have typical-only Liberty views, which stand in at every corner with a 10% timing derate, and their power is the specification's figure rather than a characterized one. The power and the drop are therefore estimates.

Floorplan and routing
---------------------

The outline is 129.708 by 194.562 um, west and east edges 1.5 times the north and south edges. The input stream pins lie on the south half of the west edge, the network write pins and ``irq_ring_low`` on the south half of the east edge, and clock, reset and scan pins on the south edge, all on M4 to M7. The codebook macros fill the north edge, which has no pins.

Signals inside the block use M1 to M7 and the supply uses M8 and M9. The abstract carries the block's metal on M1 to M8 as obstructions, shape by shape, but the M1 to M7 tracks over the block are full of its wiring, so the top should treat those layers as blocked over the whole outline. The top may cross the block on M8 and M9 only between the block's own straps. The block's cells stand at least 2.16 um inside the outline, and the pins need room for the top's wires to reach them on their own layers, so the top should keep its standard cells at least 2 um from the west, east and south edges (a placement halo).

Release 1.2 package
-------------------

kvc_eco is kvc's layout with the readback ECO, which adds 216 cells and removes 86. Its patch adds 212 cells and removes 86, and its repair adds four buffers and moves or resizes no cell of kvc's layout (Release 1.8: the parser's admission mend in all six designs, kvc_eco's ECO on kvc's new layout). Its floorplan, pins, supply, clock tree and placement are kvc's, as sign-off's frozen check held them (run 68), so the sections Clock, Reset, Test, Power and Floorplan and routing hold for it as they stand. Sign-off gave it kvc's block slack, +40.2 ps of setup at SS and +3.5 ps of hold at FF, and kvc's static drop of 1.20%, with 46.19 mW at the workload (run 68). The patch's own paths had +114.4 ps of setup at SS and +33.8 ps of hold at FF on sign-off's parasitics. Release 1.8's ``make eco-handoff`` passed the arrival check 24 of 24 and the package timing check with every port at 0.0000 ps, and ``make eco-handoff-bad`` failed as it must. The differences that a top sees:

==============================================  ========================================  ====================================================================
figure                                          kvc_eco                                   kvc
==============================================  ========================================  ====================================================================
reference register (clock pin)                  ``u_output_packer.out_data[36]$_DFF_P_``  ``u_output_packer.g_entry[1].g_index[3].subvector_index[3]$_DFF_P_``
arrival against the registers' mean, SS         −0.011 ps (mean 232.833 ps)               −0.056 ps (mean 232.596 ps)
arrival against the registers' mean, FF         +0.053 ps (mean 139.520 ps)               +0.141 ps (mean 139.401 ps)
whole block, package timing, SS setup, FF hold  +35.93 ps, +5.10 ps                       +35.93 ps, +5.26 ps
worst setup, east outputs (irq_ring_low)        +152.6 ps, +141.4 ps less credit          +151.5 ps, +140.3 ps less credit
worst hold, east outputs (out_data[207])        +36.5 ps, +19.0 ps less credit            +27.9 ps, +18.1 ps less credit
worst setup, east inputs (out_ready)            +99.7 ps                                  +98.5 ps
worst setup, west inputs (in_tag[6])            +111.4 ps                                 +110.0 ps
GDS SHA-256                                     19a1ecad…                                 35336351…
==============================================  ========================================  ====================================================================

The table's slacks are each edge's worst port in the functional mode, from the package timing check. With the clock reconvergence credit taken off, the worst port of every edge has 0.5 to 1.9 ps more slack than kvc's. With the credit, the hold of the east outputs differs most, by 8.6 ps, since out_data[207] takes 17.52 ps of credit against kvc_eco's reference register and 9.83 ps against kvc's. A top that has taken its budgets, or its timing of the block, from kvc's package must read them again from kvc_eco's, since the SDC files name another reference register and the views, netlist and parasitics are the ECO'd block's.

Release 1.3 package
-------------------

kvc_fast is the 1.25 GHz grade. It is a new implementation of release 1.1.1's RTL, closed at 800 ps at SS (Eranthis-KVC plan, Fast grade), so its netlist, clock tree, placement and parasitics are its own, and only the outline, the pins and the supply pins are kvc's. ``make compare-pins`` compares the two abstracts pin by pin, and CI runs it on the committed views. On release 1.8's views all 610 pins (2 of them supply) had the same layer and rectangle in both, on the same 129.708 by 194.562 um die. The sections Clock, Reset, Test, Power and Floorplan and routing hold for it as they stand, with the period and budgets below in place of kvc's. Sign-off gave it 54.31 mW at TT at the sustained workload and a static drop of 1.41%, with the macro powers scaled to 1.25 GHz (run 61; estimates, since the macros have typical views only).

The top may use 319 ps of each 800 ps cycle outside the block on the west edge and 400 ps on the east edge, the same shares of the period as kvc's 375 and 470 ps. The scan ports take 400 ps in the functional mode and 3,000 ps of 10 ns in shift. Release 1.8's ``make fast-handoff`` passed the arrival check 24 of 24, and the package timing check with every port at 0.0000 ps, and ``make fast-handoff-bad`` failed as it must. The worst port slack of each edge in the functional mode, from that timing:

==========  ========================  ===========  ========================  ===========
edge        worst setup, SS           less credit  worst hold, FF            less credit
==========  ========================  ===========  ========================  ===========
west, in    +54.4 ps (in_tag[10])     +54.4 ps     +6.3 ps (in_tag[1])       +6.3 ps
west, out   +146.3 ps (in_ready)      +134.2 ps    +60.6 ps (in_ready)       +53.2 ps
east, in    +53.3 ps (out_ready)      +53.3 ps     +5.7 ps (out_ready)       +5.7 ps
east, out   +103.2 ps (irq_ring_low)  +91.1 ps     +26.9 ps (out_data[216])  +19.6 ps
south, in   +135.8 ps (scan_in[1])    +135.8 ps    +9.0 ps (scan_in[12])     +9.0 ps
south, out  +147.3 ps (scan_out[7])   +135.2 ps    +39.6 ps (scan_out[15])   +32.2 ps
==========  ========================  ===========  ========================  ===========

The output credit at each edge's worst port is 12.11 ps at SS and 7.39 ps at FF. The reference register is ``g_lane[1].u_lane.square[60]$_DFF_P_``, whose clock pin lies 0.024 ps before the registers' mean arrival of 233.859 ps at SS and 0.027 ps after the mean of 141.896 ps at FF. For the whole block the package timing gives setup +27.38 ps at SS and hold +5.07 ps at FF, where sign-off gave +32.8 and +4.0 ps (run 61).

out_ready is the tightest port of the fast grade, with +53.3 ps of setup at SS into the enable of the packer's skid clock gate, against +98.5 ps in kvc, and +5.7 ps of hold at FF. in_tag[10] follows with +54.4 ps of setup. The east outputs have +103.2 ps at SS, against kvc's +151.5 ps at its longer period and outside delay. A top that moves kvc_fast into kvc's place must time it with the fast package's own views and constraints, since every arc and budget differs from kvc's.

Release 1.4 package
-------------------

kvc_compact is release 1.2's function at 941 ps in a die of 109.512 by 164.268 um (17,989.3 um²) for a slot of at most 18,000 um² (doc/plan.rst, Compact derivative). Its netlist, clock tree, placement and parasitics are its own. The sections Clock, Reset, Test and Port budgets hold for it with kvc's period and budgets, and Power and Floorplan and routing hold with the die, pins and figures below. Sign-off gave it 45.82 mW at TT at the sustained workload (11,038.5 pJ a token-head) and a static drop of 1.46% with the specification's macro powers (run 69; estimates, since the macros have typical views only). Its supply pins are kvc's M9 straps at the same pitch, ten of them on the narrower die.

The pins stand on kvc's edges, in kvc's order and on kvc's layers, but closer together, and the west and east spans end under the codebook row's halo, not at the middle of the edge. ``make pin-order`` checks this on the LEF, with no west or east pin beside a macro or its halo, and on release 1.8's LEF it found all 610 pins in place:

=====  ====  ======  ========  =====================================
edge   pins  layers  pitch     span
=====  ====  ======  ========  =====================================
west   274   M4, M6  0.270 um  y = 2.0 to 76.0 um
east   299   M4, M6  0.247 um  y = 2.0 to 76.0 um
south  35    M5, M7  1.497 um  x = 2.0 to 54.386 um (u_page_table's halo)
=====  ====  ======  ========  =====================================

The layout carries 43 groups of spare cells for a metal-only fix (doc/plan.rst, Spare cells), named ``spare_g<kk>_<kind>``. Their gates have every input on a TIELO of their group and no output net, and they are dont_touch. The 21 spare flops are scan flops on the chains, clocked by the tree, with D tied low, so the 16 chains hold 481 or 482 flops (7,706 in all, run 69), and 21 chain positions always capture 0. The equivalence check of the routed netlist holds scan_en at 0, where the spares are unobservable. On release 1.8's placed and routed layouts ``make compact-check-spares`` found every cell within 18.69 um of a group (limit 21 um) and every cell outside the lanes and the tree within 28.78 um of a group with a flop (limit 32 um).

The top may use 375 ps of each cycle outside the block on the west edge and 470 ps on the east edge, as with kvc. Release 1.8's ``make compact-handoff`` passed the arrival check 24 of 24, held to the compact's own die, and the package timing check with every port at 0.0000 ps, and ``make compact-handoff-bad`` failed as it must. The worst port slack of each edge in the functional mode, from that timing, with and without the clock reconvergence credit that each output takes:

==========  =========================  ===========  ==========================  ===========
edge        worst setup, SS            less credit  worst hold, FF              less credit
==========  =========================  ===========  ==========================  ===========
west, in    +140.6 ps (in_tag[6])      +140.6 ps    +8.5 ps (in_tag[3])         +8.5 ps
west, out   +169.7 ps (in_ready)       +158.1 ps    +62.7 ps (in_ready)         +57.2 ps
east, in    +94.0 ps (out_ready)       +94.0 ps     +22.5 ps (out_ready)        +22.5 ps
east, out   +153.4 ps (irq_ring_low)   +141.8 ps    +22.3 ps (out_data[74])     +16.7 ps
south, in   +191.9 ps (scan_in[10])    +191.9 ps    +10.8 ps (scan_in[0])       +10.8 ps
south, out  +224.5 ps (scan_out[11])   +212.9 ps    +26.9 ps (scan_out[7])      +21.4 ps
==========  =========================  ===========  ==========================  ===========

The output credit at each edge's worst port is 11.63 ps at SS and 5.53 ps at FF. The reference register is ``g_lane[13].u_lane.square[63]$_DFF_P_``, whose clock pin lies 0.016 ps after the registers' mean arrival of 226.086 ps at SS and 0.011 ps before the mean of 128.911 ps at FF. For the whole block the package timing gives setup +64.91 ps at SS and hold +8.08 ps at FF, where sign-off gave +72.5 and +6.7 ps (run 69). A top that moves from kvc to kvc_compact must take the compact's own views and pin places, since its die, arcs and pin positions all differ from kvc's.

Release 1.6 package
-------------------

kvc_compact_a1 is revision A1 of kvc_compact, made in the metal layers of the compact's layout of release 1.8, GDS a7db4b9b… (Revision A1 mask change). Its ``irq_ring_low`` rises one page earlier (Eranthis-KVC interface, Inclusive ring-low level), and everything else that the top sees is kvc_compact's: die, pins, pin order, supply straps, clock tree, scan chains, spare map and port budgets. Sign-off's frozen check held its ports, pins, pin order, outline, clock tree, base layers and V4 to M9 to A0's (run 70). Release 1.8's ``make a1-handoff`` builds its package in build/kvc_compact_a1/handoff/kvc/ with the compact's file names. It passed the arrival check 24 of 24 and the package timing check with every port within 0.0000 ps of the source constraints, and ``make a1-handoff-bad`` failed as it must.

The generator picked the compact's reference register, ``g_lane[13].u_lane.square[63]$_DFF_P_``, so A1's SDC files are the compact's but for their header. The register's clock pin lies 0.016 ps after the registers' mean arrival of 226.102 ps at SS and 0.010 ps before the mean of 128.918 ps at FF. For the whole block the package timing gives setup +64.91 ps at SS and hold +8.08 ps at FF. Sign-off gave +72.5 and +6.7 ps, 45.82 mW at the workload and a static drop of 1.46% (run 70), the same figures as kvc_compact's. The worst port of every edge in the functional mode is the compact's port (Release 1.4 package), with the same credit, and its slack lies within 0.03 ps of the compact's.

A1 uses 16 spare gates of groups 11, 15, 17, 18 and 22 and leaves 564 spare cells, the 21 flops among them (``make a1-spares``). The LEF has A0's 610 pins, whose 618 rectangles have the same layers and places, and A0's size (``make compare-pins`` on the committed views, in CI). It is not A0's file, because the abstract writes the routed metal as obstructions shape by shape, and they differ where the fix's wires run. On release 1.8's committed views 46 obstruction rectangles differ, all of them between x = 65.6 and 107.7 um and y = 32.3 and 76.3 um: on M3, 21 are only in A0's LEF and 17 only in A1's, and on M4, 5 and 3. A top that treats M1 to M7 as blocked over the whole outline, as Floorplan and routing asks, sees no difference.

In release 1.6 the timing views differed from A0's by more than 0.5 ps in five output arcs, out_addr[6] the most with +1.19 ps at SS, all of outputs whose port buffers stand on the east edge beside the fix, and ``irq_ring_low``'s arcs by at most +0.21 ps (``scripts/compare_views.py``, run 51). Release 1.8's views of A0 and A1 were not compared. A top that has integrated A0 needs A1's GDS, LEF, views and SDC files, and the budgets stay as they are.

Release 1.7 package
-------------------

kvc_wide holds the codebook in two 256x256 macros where kvc_compact has four 256x128, and its function is revision A1's (Eranthis-KVC interface, Codebook and Inclusive ring-low level). Its die, its 610 pins with their shapes, layers, places and order, its supply pins and its port budgets are kvc_compact's, so it drops into the compact's place without a change at the top. Everything inside the outline is a layout of its own (kvc_wide sign-off and hand-off): cells, places, clock tree, scan chains (16 of 481 or 482 flops) and spare map. Release 1.8's ``make wide-handoff`` builds its package in build/kvc_wide/handoff/kvc/, with its constraints named kvc_wide_func.sdc and kvc_wide_shift.sdc. They hold the boundary lines themselves, with kvc_wide's macros in the derate, and the package still carries kvc_boundary.tcl, which they do not read. To time the block alone, the integrator needs ``fakeram7_256x256.lib`` in place of ``fakeram_256x128.lib``. The package passed the arrival check 24 of 24, held to the compact's die, and the package timing check with 0 faults, and ``make wide-handoff-bad`` failed as it must.

``make compare-pins`` finds the LEF's 610 pins and its size equal to the compact's, and CI repeats this on the committed LEFs (``make pins-committed``). Sign-off's frozen check held kvc_wide's ports, pins, pin order and outline to the compact's layout (run 64). The obstructions differ, since the routed metal differs everywhere, and a top that treats M1 to M7 as blocked over the whole outline, as Floorplan and routing asks, sees no difference.

The timing views differ from the compact's almost everywhere. On release 1.7's views, 606 of the 608 signal and clock pins at SS and 604 at FF lay more than 0.5 ps from the compact's, by −121.0 to +114.9 ps at SS (``scripts/compare_views.py``, run 58). Release 1.8's views were not compared. The budgets stay the compact's, and the package timing met every one. The worst port of each edge in the functional mode, from that timing, with and without the clock reconvergence credit that each output takes:

==========  =======================  ===========  ========================  ===========
edge        worst setup, SS          less credit  worst hold, FF            less credit
==========  =======================  ===========  ========================  ===========
west, in    +94.7 ps (in_tag[3])     +94.7 ps     +8.2 ps (in_tag[13])      +8.2 ps
west, out   +168.5 ps (in_ready)     +156.5 ps    +73.4 ps (in_ready)       +67.5 ps
east, in    +113.3 ps (out_ready)    +113.3 ps    +11.8 ps (out_ready)      +11.8 ps
east, out   +162.2 ps (out_valid)    +150.3 ps    +24.6 ps (out_data[163])  +18.8 ps
south, in   +209.7 ps (scan_in[10])  +209.7 ps    +12.1 ps (scan_in[0])     +12.1 ps
south, out  +227.2 ps (scan_out[7])  +215.2 ps    +33.5 ps (scan_out[12])   +27.6 ps
==========  =======================  ===========  ========================  ===========

The output credit at each edge's worst port is 11.97 ps at SS and 5.82 ps at FF. The reference register is ``u_argmin_tree.distance[31]$_DFF_P_``, whose clock pin lies 0.044 ps after the registers' mean arrival of 229.424 ps at SS and 0.046 ps before the mean of 129.999 ps at FF. For the whole block the package timing gives setup +79.41 ps at SS and hold +8.20 ps at FF, where sign-off gave +90.6 and +6.9 ps (run 64).

A top that has integrated kvc_compact needs kvc_wide's GDS, LEF, views and SDC files, and keeps its budgets and pin places. The macro powers differ by instance (12 mW a codebook macro in place of 6 mW), but the codebook takes the same 24 mW, and the block draws 45.96 mW at the workload (run 64).
