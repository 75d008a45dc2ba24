First route of the full RTL
===========================

The first full netlist (25,312 cells, one page-manager edit behind the final RTL) went through the clock tree, global and detailed routing, the ECO stage and the GDS merge, and then through sign-off's slack, electrical and routing checks and, in a second run, its clocks, placement, macros, grid, DRC and LVS checks.

=================================  ============  ============  ============  ==================
stage                              SS setup WNS  SS hold WNS   FF setup WNS  FF hold WNS (TNS)
=================================  ============  ============  ============  ==================
placement (ideal clock)            +15.5         +8.1          n/a           n/a
clock tree, before repair          -11.9         -27.5         +236.3        -16.6 (-2,649)
clock tree, after repair           +24.0         +19.0         +238.4        +10.0
global route, before repair        +26.6         +15.6         +248.8        -12.5 (-332.5)
global route, after repair         +26.6         +22.1         +248.8        +10.0
detailed route, extracted          +29.5         +16.3         +251.3        +1.1
after the ECO (final)              +29.5         +24.1         +251.3        +10.2
sign-off                           +38.0         +23.9         +257.5        +10.1
=================================  ============  ============  ============  ==================

The first global route overflowed by 3,322 tracks, and the router cleared it to none. Detailed routing left no violation, and neither did the ECO's reroute. The tree has 414 buffers with 226 to 250 ps of latency at SS and 24 ps of skew. About 5,170 hold buffers went in (3,540 after the tree, 1,153 after global route, 478 in the ECO), most of them on scan paths into the flops' SI pins, which miss hold at FF. The routed block has 32,460 standard cells (26,709 after placement) of 5,319.5 um², and cells and macros fill 48.9% of the core.

Sign-off passed slack, electrical and routing (setup +38.0 ps, hold +10.1 ps, wire 214,044 um) and, in the second run, clocks (skew 25 ps, port-register skew 13.1 ps, clock slew at TT 30.5 ps against 60), placement, macros, grid, DRC (52 of 260 windows) and LVS. The fakeram macros are black boxes in both decks because the kit ships no GDS for them.

We tried taking the SRAM clock pins off the tree and hanging them on the nearest leaf, as is usual. On the trial netlist the SRAM clocks then arrived at 218 ps against 125 ps at the registers (FF), from 65 ps of wire and 146 ps of slew into a 25 fF pin, and FF hold before repair was -68 ps (TNS -20.4 ns). Left on the tree, the builder balanced them with the registers (166 ps against a mean of 149) and hold before repair was -35.6 ps (TNS -8.6 ns), so the pins stay on the tree.

The kit's fast SIMPLE RVT library calls itself by another date, and its XOR2 and XNOR2 cells have three A-to-Y groups where the slow library has two. Both give a positive-unate group when B is low and a negative-unate group when B is high, and the fast file adds an unconditional non-unate group. With the slow libraries read first, the timer finds no twin for that third group in the linked cell and passes it by (the warning names x1 and x2), while the two conditional groups are timed at FF. This corrects an earlier reading of the warning, which had the fast library lacking the arcs. Sign-off reads each corner in a session of its own, so it uses the fast groups as written. Run 7 compares the two (runs/closure.rst).
