Closure at the frozen outline (run 7)
======================================

Run 6 signed the block off, and this run closes what it left open, under the limits as they stood after RTL freeze. The layout is the same as in run 6 (the routed DEF has the same SHA-256, 1fd91d09…), since none of the changes below moves a cell or a wire. What changed is why the flow's checks pass, and what sign-off checks.

Limits
------

The locked limits now plan about 25,400 cells, with a ceiling of 50,000, and they hold the frozen outline as two goals: a die area of at most 25,237 um² and a die aspect between 1.499 and 1.501. doc/plan.rst (RTL freeze) and runs/lanes.rst say so. Sign-off measured 25,236 um² and an aspect of 1.5, and both goals passed.

The untimed end after the clock tree
------------------------------------

From the clock tree on, the router's timed check counted one untimed end, and the hooks of those stages had left the check out. The router's run record names the objects behind a check, and it named ``in_tag[11]``, the tag bit that both beat kinds ignore (doc/interface.rst, Tag). The cause is the form of the port budget, not the tree. Once the clock tree is built, the budgets count from a reference pin at the registers' mean clock arrival, and the timer then takes an unloaded input with such a delay as an end with no required time. ``check_setup -unconstrained_endpoints`` lists the same port in the functional mode. On the same clock-tree database the check passed when that one bit took its delay from the clock alone, and so the functional constraints now give it that form, with the reason beside it. Every stage from global placement on, the views included, now ends with the timed check, and all passed. Sign-off's sdc, constrained and exceptions checks passed with the new constraints.

XOR2 and XNOR2 arcs at FF
-------------------------

The note in runs/first_route.rst had this the wrong way round. In the kit's SIMPLE RVT files the slow XOR2x1 (and XOR2x2, XNOR2x1, XNOR2x2) has two A-to-Y groups, positive-unate when B is low and negative-unate when B is high. The fast one has those two and an unconditional non-unate group. With the slow libraries read first, the timer finds no twin for the third group in the linked cell and passes it by (``STA-1122``), and it times the two conditional groups.

We took one register path through such an instance, from ``u_output_packer.g_entry[0].page_address[16]`` through ``u_output_packer._05675_`` (XOR2x2) to ``u_output_packer.g_entry[0].third_sum[16]``, and timed its hold at FF three ways on the routed design:

=========================================================  ===========  ===========  ===========
session                                                    B to Y (ps)  A to Y (ps)  slack (ps)
=========================================================  ===========  ===========  ===========
router, slow and fast libraries, flow's parasitics         22.14        17.58        26.42
OpenSTA, fast libraries alone, flow's parasitics           22.72        17.57        26.45
OpenSTA, fast libraries alone, sign-off's FF parasitics    22.59        17.54        26.24
=========================================================  ===========  ===========  ===========

The A-to-Y column is the same path started from ``page_address[15]``. The XOR arcs agree within 0.6 ps, so the passed-by group costs little here. Over all 16,348 ends, though, the two-corner session and a fast-only session differed by −5.4 to +18.9 ps. The negative side, where the flow saw more slack than a fast-only timer, came from other cells whose groups differ between the files, such as FAx1, whose arc to SN read 23.06 ps in the two-corner session and 18.36 ps in OpenSTA on the path to ``g_lane[12].u_lane.magnitude[25]``. Read alone in the router, the fast libraries brought that side to −0.19 ps. The positive side stayed. On the worst of those ends (``g_lane[7].u_lane.distance[2]``) the router's path runs through a FAx1 arc that it times at −6.9 ps, and OpenSTA gives that end 18.9 ps more slack, so there the flow would repair more than it needs.

So the ECO stage, which repairs hold on extracted parasitics, now reads the fast libraries alone, and the finishing stage reports the slow corner alone. The stages before routing still repair hold in a session with both corners, on placement estimates, and we left them so. The flow's extraction also counted vias as shorts, because the technology LEF gives the cuts no resistance. It now sets the platform's via resistances first. The flow's parasitics and sign-off's still differ at single ends by −6.5 to +8.0 ps of hold slack (4,272 ends by more than 1 ps), although the worst end agrees within 0.2 ps (8.28 against 8.09 ps). On one net the two extractions split the wire into 125 and 35 pieces and differ by 5% in capacitance. The ECO keeps a 5 ps hold margin, and in this run it found every fast scene above it (8.3 ps) and changed nothing. To see its repair branch work in the fast-only session, we ran the stage once more from the same routed database with a margin of 12 ps. It found 141 ends under the margin, inserted 845 hold buffers and resized 477 cells, and the incremental route ended with 0 violations. The fast corner then read +13.4 ps of hold. That trial was not kept.

Mutant 21
---------

The mutant is visible at the ports, so it now has a test (runs/mutant_drain.rst). With the parser's drain request stuck for every configuration beat, a refill between token-heads holds admission until the running token-head has left, and the next beat 0 is taken 273 cycles after the one before instead of 256. The pages run now checks that interval after six refills. Sign-off's mutants check caught 30 of 30 and 20 of 20.

The no_overwrite assertion
--------------------------

From an all-ones start the parser's registers hold any value until the reset has acted, and ``no_overwrite`` fired in those first cycles. Both parser assertions now start once a cycle of reset has been seen, through a flag that only they read. Synthesis drops the flag, and the netlist is the same as before. All twelve bench runs passed on the RTL in the simulator with the block starting from all ones and from two random states (36 runs), and the assertion as it was fired from all ones in the workload and reset runs. Sign-off's bench and gatesim checks passed with the assertion in force (below).

Faults of this design
---------------------

Seven faults are now listed in signoff/kvc.toml, each a patch or a command that must turn a passing check into a failing one:

==========================  ==============================================================  ==============
fault                       change                                                          caught by
==========================  ==============================================================  ==============
argmin_tie_highest          the argmin tree keeps the higher lane on a tie                  bench
running_min_tie_highest     the running minimum replaces on an equal distance               bench
value_round_half_away       values round half away from zero instead of half to even        bench
drain_ignores_output        register writes, clears and status requests skip the output     bench
reset_entry_in_ready        in_ready is not forced low at the edge that enters reset        bench
reset_entry_out_valid       out_valid is not forced low at the edge that enters reset       bench
scan_chain_cut              one scan input of the routed netlist tied low                   make check-scan
==========================  ==============================================================  ==============

The first two are the minimum comparator of the reference document on vector quantization for speaker recognition, which replaces on "smaller or equal" and so keeps the highest index, where the specification gives a tie to the lowest. The clear fault of review case S3 could not be planted as one slip. Two guards keep a clear's update behind an earlier token-head (the parser waits for an idle output, and the packer takes a notification only when no entry is busy), and with either guard removed the clear run still passed. The fault we list removes the parser's guard, which lets a register write overtake an earlier token-head, and the clear run now has a NOTIFY_ADDR write that cuts a token-head, whose MALFORMED notification must still go to the old address. The faults check caught all seven.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 79498f9 gave SIGNOFF PASS with 30 checks passed, in 46 minutes on four cores. Frozen, antenna and levels had nothing to judge, and record was not compared because the run wrote the figures (runs/signoff.csv gained the die aspect, and no other figure moved). The project's own checks passed 4 of 4 (scan shift through all 16 chains, four-state reset on the RTL and the routed netlist, routed figures).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  slack        36 of 36 items passed, 974 s
   PASS  gatesim      24 of 24 items passed, 1839 s
   PASS  mutants      2 of 2 items passed, 2175 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       7 of 7 items passed, 233 s
   SIGNOFF PASS kvc: 30 passed; not applicable: frozen, antenna, levels, record

============================  ============================  =============================
figure                        run 6 (24bb494)               run 7 (79498f9)
============================  ============================  =============================
checks passed                 28                            30 (rebuilt and faults added)
setup slack at SS             +38.6 ps                      +38.6 ps
hold slack at FF              +8.1 ps                       +8.1 ps
mutants caught                29 of 30, 20 of 20            30 of 30, 20 of 20
coverage, lines and branches  99.8%, 98.5%                  99.8%, 98.5%
faults caught                 none listed                   7 of 7
die area, aspect              not a limit                   25,236 um², 1.5
power, IR drop                46.2 mW, 1.20%                46.2 mW, 1.20%
DRC, LVS                      0 (52 of 260 windows), clean  0 (52 of 260 windows), clean
router's timed check          left out after the tree       in every stage, passed
============================  ============================  =============================

Sign-off's fast-corner report lists its five worst hold paths, and none runs through an XOR2 or XNOR2 cell, so the table in the XOR section above uses an OpenSTA session with sign-off's fast libraries and its FF parasitics instead. Sign-off's timing summary of that corner lists combinational A-to-Y and B-to-Y arcs of XOR2x2, as the fast file gives them.

Not checked
-----------

The stages before routing repair hold in a two-corner session. The residual difference between the flow's extraction and sign-off's is described, not removed. Fault 4 is not the clear-overtakes-token-head fault itself, for the reason above. The faults were planted at 16 lanes only. The twelve bench runs with the new checks also passed at 8 lanes (scripts/run_lanes8.sh, 512 cycles a token-head, latency 524 cycles).
