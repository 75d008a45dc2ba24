kvc_compact, the base grade in a smaller outline
================================================

kvc_compact is release 1.2's function at the base grade's 941 ps in a die of 109.512 by 164.268 um, 17,989.3 um² against kvc's 25,236.4 um² (doc/plan.rst, Compact derivative). Runs 25 to 27 built it from the sources in a fresh build folder and decided its settings at placement and global route, run 28 was its first whole sign-off, and run 29 signed it off with ``--record``.

The picture of this layout is doc/kvc_compact_layout.png as committed in release 1.4 (23c92d4), from ``make compact-readme-picture``; release 1.5 replaced it with its own layout. The arrangement is kvc's: four codebook macros along the north edge with the lanes in their two channels, the table macros near the south-east corner, the stream in on the west edge and out on the east edge.

Run 25, first placement and global route
----------------------------------------

Synthesis of the patched RTL gave 25,388 cells (25,382 by sign-off's count), 4,086.9 um², and the die held it at 65.23% after scan insertion. The floorplan check passed all 39 of its targets with the compact's die and utilization.

Placed setup at SS was -13.4 ps, inside the 5% bound of -47 ps, in a lane's sum-of-four adder (a chain of 23 cells with no long wire). kvc's placement in the same build gave +11.4 ps. The placement report's drop estimate was 3.39% (VDD) and 3.48% (VSS), against 2.00% and 1.89% for kvc's placement. Scaled by kvc's ratio to its sign-off 1.20%, that made 2.03% and 2.21%, but the same scaling gave kvc_fast 1.37% where its sign-off measured 2.20% (doc/design_review.rst, C5), so the placement estimate could not decide the grid. The grid was kept and judged on the routed layout (run 27).

At global route setup was +33.9 ps at SS and hold +5.2 ps at FF after repair. One gcell edge over u_page_table kept one track of overflow on M6, where the macro leaves only M6 for east-west wires.

``make compact-route-power`` (flow/power.mk) simulated the sustained workload on the netlist at global route and timed its power at TT on the global routes. kvc's layout at global route, measured the same way in the same build, was the reference:

=================================  ============  ==============
at global route, TT, workload      kvc           kvc_compact
=================================  ============  ==============
total                              32.30 mW      32.40 mW
macros (the timer's, see below)    18.00 mW      18.10 mW
standard cells                     14.30 mW      14.30 mW
clock tree                         3.02 mW       3.16 mW
clock buffers, leaf buffers        419, 365      451, 387
=================================  ============  ==============

The power session holds the SAIF's time unit to the timer's by the clock's activity, and it stopped with an error as it must on a copy of the compact's SAIF whose duration was multiplied by ten. The timer puts less in the macros than sign-off does (32.0 mW in kvc), so the estimate compares layouts and is not the energy figure. kvc_eco's sign-off gave 46.06 mW, 11,096 pJ a token-head, and the limit is 11,100 pJ, so a compact as power-hungry as kvc would not pass. The compact's tree was larger than kvc's for the same 7,693 sinks, and instance by instance its extra power was in the clock buffers (+0.05 mW), the hold cells (+0.02 mW) and the codebooks' read-data nets (+0.05 mW), which are longer because the narrower channels push the lanes up (doc/design_review.rst, C1 and C4).

Run 26, two settings that did nothing
-------------------------------------

Fuller leaf clusters (``-sink_clustering_size 30``) left the tree as it was (449 buffers, 389 leaves), and power recovery on the global routes with a 20 ps margin resized no cell. Power at global route was 32.30 mW. Both settings were taken out again.

Run 27, smaller clock buffers
-----------------------------

kvc's tree is built of BUFx12f alone, and most of its leaf buffers drive about 20 flops. The compact gives the tree builder BUFx8 and BUFx6f beside BUFx12f (flow/kvc_compact.tcl), so that it sizes each buffer by its load. The tree took 490 buffers (225 BUFx6f, 33 BUFx8, 133 BUFx12f and 110 BUFx16f), and its power at global route fell from 3.16 to 2.74 mW, which brought the block to 32.19 mW, 0.11 mW under kvc. Setup at global route rose to +94.7 ps, since the lighter leaves arrive with sharper edges. The overflow of one track over u_page_table stayed, and detailed routing was started with it. The router finished with 0 violations:

::

    router violations 0
    func_ss: setup WNS 97.5 TNS 0.0, hold WNS 17.6 TNS 0.0 ps
    func_ff: setup WNS 267.1 TNS 0.0, hold WNS 5.1 TNS 0.0 ps

Sign-off's power and drop checks alone on that layout (``signoff run signoff/kvc_compact.toml --only power,ir``) gave 45.935 mW, or 11,065.5 pJ a token-head, and a drop of 1.46% (10.3 mV) on the worst rail with kvc's strap pitch.

Runs 28 and 29, sign-off
------------------------

Run 28, ``make compact-signoff`` on run 27's layout, passed 29 checks and failed only those that need committed files: rebuilt (no committed views yet) and record (no recorded figures yet). The project's figure check then still held the compact to kvc's 46% starting utilization, which was fixed in commit 64869b7. Run 29 is the same sign-off with ``--record`` after the views were committed.

::

    SIGNOFF PASS kvc_compact: 30 passed; not applicable: frozen, antenna, levels, record
    checks: 4 passed, 0 failed

The run wrote kvc_compact's 20 figures to runs/signoff.csv, and the rows of kvc, kvc_eco and kvc_fast stayed as they were. Its layout is run 27's, rebuilt from the sources with the same GDS (fbb4154f…), and kvc's, kvc_eco's and kvc_fast's layouts, rebuilt with the changed shared scripts in the same build, kept their GDS (10f914ea…, ad1929ba…, 1226b903…).

==========================================  ==============================  ==============================
figure                                      kvc_compact, run 29             kvc, run 21 and this build
==========================================  ==============================  ==============================
die, core                                   17,989.3 um², 16,813.9 um²      25,236.4 um², 23,833.8 um²
utilization at the start, routed            65.23%, 67.17%                  46.02%, 47.23%
row density routed                          53.68%                          30.31%
cells, synthesis and routed                 25,382 and 28,130               25,404 and 27,741
standard-cell area routed                   4,973.5 um²                     4,935.9 um²
routed wire                                 214,552 um                      219,460 um
global route, after repair                  1 track over on 1 gcell edge    none over
setup at SS, functional                     +104.1 ps                       +45.7 ps
hold at FF, functional                      +4.3 ps                         +4.2 ps
scan shift, setup at SS and hold at FF      +6,552.0 ps, +4.3 ps            +6,537 ps, +4.2 ps
clock skew at SS, latency                   21.2 ps, 231.6 ps               not in the record
power at TT, sustained workload             45.94 mW                        46.05 mW
of it macros, clock tree, leakage           32.08, 2.62, 0.81 mW            32.0, 2.9, 0.81 mW
energy per token-head at TT                 11,065.5 pJ (limit 11,100)      11,093 pJ
static IR drop, worst rail                  1.46% (10.3 mV)                 1.20%
SLVT share, LVT share                       5.7%, 36.7%                     5.4%, 37.8%
hold-repair cells                           584 (SI 84, D 80, SRAM 101,     126 (SI 76, D 42, SRAM 7,
                                            other 319)                      other 1)
lane-to-tree worst slack at SS              +686.9 ps                       +709.6 ps
longest lane-to-tree net                    42.5 um                         40.5 um
throughput and latency, sustained run       256 cycles, 268 cycles          256 cycles, 268 cycles
DRC                                         0 beyond the stock markers      0 beyond the stock markers
==========================================  ==============================  ==============================

kvc's utilizations, row density, hold-repair split and lane-to-tree figures are from ``make check-figures`` on kvc's layout rebuilt in this build, whose GDS is release 1.1.1's. The row density counts standard cells without taps and fill over the rows that the macros and halos leave. The worst paths at sign-off:

::

    SS setup  +104.1 ps  g_lane[9].u_lane.magnitude[9]$_DFF_P_ to g_lane[9].u_lane.square[31]$_DFF_P_
    FF hold   +4.3 ps    u_output_packer.g_entry[1].g_value[0].codes[89]$_DFF_P_ to u_page_manager.push_index[2]$_DFFE_PP_/SI

The setup path is a lane's square stage, and the hold end is a scan input, in both modes.

Pins and package
----------------

``make pin-order`` compared the compact's LEF with kvc's committed one and found every pin on kvc's edge, in kvc's order and on kvc's layers, none beside a macro or its halo. ``make pin-order-bad`` failed on both damaged copies:

::

    pin_order: 610 pins, 0 failures, 0 pins beside a macro or its halo
    FAIL west edge order: 274 pins in base, 274 in other, first differences (base/other) in_data[0]/in_data[2] in_data[2]/in_data[0]
    FAIL pin in_ready beside u_codebook\[0\].u_sram.u_macro

``make compact-handoff`` passed the arrival check 24 of 24 and the package timing check with every port at 0.0000 ps from the source constraints. Timed alone, the package gave the whole block +97.49 ps at SS and +5.14 ps at FF, against sign-off's +104.10 and +4.28 ps. ``make compact-handoff-bad`` failed as it must in every case. Each edge's worst port is in doc/integration.rst, Release 1.4 package.

What failed or went unchecked
-----------------------------

- Detailed routing started with one track of overflow on one gcell edge over u_page_table, against the plan's rule of none. The router cleared it.
- The drop could not be judged at placement, since the placement estimate's calibration does not carry between layouts. It was judged on the first routed layout.
- The lanes spill out of the narrow channels as whole lanes and stack up the channels, which lengthens the read-data nets. A placement region to keep them at the channels' foot was not tried.
- Power, energy and the drop rest on typical-only macro views, and the energy is 0.3% under its limit.
- The layout has 584 hold-repair cells against kvc's 126. ``make compact-hold-census`` after run 29 put 422 of them in the clock-tree stage, where the setup repair (18 ends, worst -25.7 ps) also repaired hold on placement estimates at 174 ends, led by u_codebook[0]'s ce_in at -36.5 ps. kvc's clock-tree stage added 9. The flow was not changed for it in this release.
