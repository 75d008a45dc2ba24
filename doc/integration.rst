Integration notes
=================

Eranthis-KVC is delivered as one flat hard macro, ``kvc``, for the NPU's top level. This page lists what the integrator receives, how each view is meant to be used, and what the top must provide. The ports and their behaviour are in doc/interface.rst, and the budgets and the floorplan in doc/plan.rst. Figures come from release 1.1's sign-off runs (runs 12 and 14 in runs/) and from ``make handoff`` on the same layout.

The package
-----------

``make handoff`` builds everything from a clean checkout and puts the package in build/handoff/kvc/. Its MANIFEST.txt gives each file's purpose and SHA-256, the commit, and the hashes of the flow run and of the routed DEF that made it. The same target then runs an arrival check on the folder, the one an integrator can repeat on receipt (``python3 scripts/check_handoff.py FOLDER``). It checks every pin of the abstract against the edges and layers of the plan, the outline of the frozen die, the supply pins, the ports and arcs of the three timing views, the SS port budgets, the netlist's ports against the abstract, and that the SPEF names the netlist's nets.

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
kvc_func.sdc        functional constraints (941 ps)
kvc_shift.sdc       scan shift constraints (10 ns)
kvc_boundary.tcl    drivers, loads and derates, sourced by both SDC files
==================  ===========================================================================

The abstract and the three timing views are also committed under views/, so that a release can be compared with the last one. Sign-off holds the committed copies equal to a fresh build, and each begins with a line that names its generator and the commit of its sources.

Each timing view is written in a session with only its own corner loaded and from constraints without the driving cells, so the fast view carries the fast clock-to-output and no driver delay is folded into the arcs. The views are written with the clock propagated, so every arc counts from the ``clk`` pin and includes the block's insertion delay.

The SDC files source the sign-off helper that places the port budgets at the mean clock arrival of the block's registers (``at_mean_arrival``). The manifest lists that helper with its checksum, since it is not part of the package. A top that times the block from the Liberty views does not need it.

Clock
-----

The block has one clock, ``clk``, on the south edge. It drives a buffered tree inside, with its own clock gates, and the top sees a single pin.

==========================================  =================  =================
figure                                      SS                 FF
==========================================  =================  =================
clk pin capacitance                         2.680 fF           3.137 fF
mean clock arrival at the registers         229.2 ps           139.0 ps
shortest to longest clock path in the view  137.7 to 247.5 ps  98.5 to 155.0 ps
==========================================  =================  =================

The mean arrivals come from the flow's routed timing (the finishing stage at SS, the ECO stage at FF), and the clock paths from the timing views over clock transitions up to 40 ps. The shortest paths are those of the six macros, which have clock buffers of their own higher up the tree so that they capture their inputs before the registers that drive them (runs/hold_recovery.rst). The top should balance its own registers against the mean arrival when it places the block on its tree.

Port budgets
------------

The port budgets count from the mean clock arrival at the block's registers. The top may use 375 ps of each 941 ps cycle outside the block on the west edge (``in_*`` and ``in_ready``) and 470 ps on the east edge (``out_*`` and ``irq_ring_low``), and the block keeps the rest less 28 ps of setup uncertainty. The arrival check takes each view's worst arc at SS and confirms this against the mean arrival:

=========  ============  ==========================  ==============  ===============
edge       worst port    arc at SS                   budget outside  total of 913 ps
=========  ============  ==========================  ==============  ===============
west, in   in_tag[10]    setup 193.9 ps              375 ps          816.4 ps
west, out  in_ready      clock-to-output 531.9 ps    375 ps          769.3 ps
east, in   out_ready     setup 96.5 ps               470 ps          814.0 ps
east, out  out_valid     clock-to-output 533.2 ps    470 ps          865.5 ps
=========  ============  ==========================  ==============  ===============

The view's arcs count from the ``clk`` pin while the budgets count from the registers' clock, so the total adds the longest clock path (247.5 ps) to an input's setup and takes the shortest (137.7 ps, a macro's) from an output's clock-to-output. Against the mean arrival this is pessimistic by up to about 90 ps on outputs and 20 ps on inputs. Hold at the ports is met with the top's minimum delays of zero. The input ports are buffered with a delay cell, which gives their paths that hold inside the block. ``rst_n`` is bounded by a 470 ps maximum delay from the pin to the first synchronizer flop and has no hold check. ``in_tag[11]`` is read by nothing, and its pin has no load.

Reset
-----

``rst_n`` is asynchronous and synchronized inside through two plain flip-flops, with both edges taking effect two clocks later. Hold it low for at least three clock cycles so that both synchronizer stages see it. ``in_ready`` and ``out_valid`` fall, and ``irq_ring_low`` rises, at the edge at which the block enters reset. After the reset ends the page table is cleared in 256 cycles, and ``in_ready`` rises when the clear is done (the testbench sees it 257 cycles after the last reset cycle). The top must not count on ``in_ready`` earlier.

Test
----

``scan_en`` selects shift at 100 MHz over 16 chains from ``scan_in[i]`` to ``scan_out[i]``, 480 or 481 flops each (7,685 in all). Each scan flip-flop inverts, since the kit's scan flip-flop has only an inverted output, so a chain inverts or not according to its length. ``rst_n`` must stay high during shift, and the two synchronizer flops are not on the chains. scan_en also opens every clock gate of the block.

Power
-----

VDD and VSS enter on the M9 straps, 1.6 um wide at a 21.6 um pitch, which are the block's supply pins. The sustained workload draws 46.1 mW with the clock at 941 ps, in sign-off's power analysis at the typical corner (release 1.0's documents called the same figure SS), with the SRAM macros counted at 3.0 mW (codebook) and 1.0 mW (tables) each, as the specification gives. Sign-off puts 32.0 mW of it in the macros and 2.9 mW in the clock tree, and the cells' leakage at that corner is 0.8 mW. Fed from every M9 strap, the block's own static drop is 1.20% of the supply on each rail against its limit of 3%. The drops of the top's grid and of the block add, so the top has 1.8% of the supply left for its own path to the straps if the chip-level budget is also 3%.

The SRAM macros have typical-only Liberty views, which stand in at every corner with a 10% timing derate, and their power is the specification's figure rather than a characterized one. The power and the drop are therefore estimates.

Floorplan and routing
---------------------

The outline is 129.708 by 194.562 um, west and east edges 1.5 times the north and south edges. The input stream pins lie on the south half of the west edge, the network write pins and ``irq_ring_low`` on the south half of the east edge, and clock, reset and scan pins on the south edge, all on M4 to M7. The codebook macros fill the north edge, which has no pins.

Signals inside the block use M1 to M7 and the supply uses M8 and M9. The abstract carries the block's metal on M1 to M8 as obstructions, shape by shape, but the M1 to M7 tracks over the block are full of its wiring, so the top should treat those layers as blocked over the whole outline. The top may cross the block on M8 and M9 only between the block's own straps. The block's cells stand at least 2.16 um inside the outline, and the pins need room for the top's wires to reach them on their own layers, so the top should keep its standard cells at least 2 um from the west, east and south edges (a placement halo).
