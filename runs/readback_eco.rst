Register readback as a functional ECO on the routed layout (release 1.2)
========================================================================

Release 1.2 adds register readback to the STATUS beat: bits 167:128 carry PAGE_BASE, bits 207:168 NOTIFY_ADDR and bits 216:208 RING_LOW, with the values in effect for the status request (doc/interface.rst, Register readback). The change goes in as an ECO on the routed database of release 1.1.1. The frozen design keeps its RTL, testbench, constraints and flow scripts as release 1.1.1 has them, and ``make`` still builds its routed database with the same GDS. The ECO's sources are in eco/: patches to the RTL and to the bench, which make applies to a copy, the ECO stage scripts, and the sign-off configuration signoff/kvc_eco.toml, which includes the same locked limits and adds a ``[frozen]`` table, two faults and the ECO's own goals.

This record covers three runs on 2026-12-22, each with four threads a layout session:

- run 19: ``make handoff`` from a clean checkout of release 1.1.1 (7f28700);
- run 20: the candidate, ``make eco-update-views`` and ``make signoff-eco ECO_SIGNOFF_FLAGS=--record`` on commit fdffa83 in a fresh build folder (with the views that the first command wrote, committed after the run), then ``make eco-scope-bad eco-registers-bad`` and ``make eco-handoff eco-handoff-bad``; and the CI suite on a clean clone of the same commit;
- run 21: ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of the release commit (section 7).

1. The change and its tests
---------------------------

The RTL patch (eco/readback_rtl.patch) changes the page manager alone: when it writes the STATUS notification it also puts the three registers into the notification's data. It adds no register. The values are those in effect for the request because the page manager holds in its STATUS state until the packer has taken the notification, and the parser holds the input stream while a clear's or status request's beats are leaving (doc/interface.rst, Order), so no later register write can reach the registers before the beat is formed.

The bench patch (eco/readback_tb.patch) was written from the specification: the reference model fills the three fields, and a new phase of the clear test checks the reset values, writes whose values toggle every bit of each field, a register write between two status requests, a status request with token-heads in flight, one under 40 cycles of back-pressure on ``out_ready``, and that no other notification carries the fields. The twelve runs keep their names and arguments, so the bench still has 12 runs. The frozen RTL fails all twelve under the patched bench.

``make eco-mutants`` plants 16 mutants in the readback logic (eco/readback_mutants.txt: bits of each field dropped, swapped or shifted, the fields filled on other notifications or always, the low bits not zero) and runs the patched bench on each; in the CI run all 16 were killed (25 s on 6 CPUs). Sign-off's own mutant draw for kvc_eco (``mutants``, 100% in run 20) draws from the whole design and did not place a mutant in the new lines, which is why the project keeps its own.

The two faults of kvc_eco.toml, each caught in run 20:

====================  ====================================================  ==========================================================
fault                 damage                                                caught by
====================  ====================================================  ==========================================================
readback_bit_swap     PAGE_BASE bits 0 and 1 swapped in the RTL patch       bench, test ``pages`` seed 6: output beat 112 (STATUS) differs
old_cone_kept         the patched layout keeps the old cone of               equiv: 2 of 7,687 registers' next states differ,
                      ``out_data[150]``                                      ``out_data[150]`` and ``skid_data[150]``
====================  ====================================================  ==========================================================

2. The changed registers
------------------------

The patched RTL is synthesized with the frozen design's synthesis settings (25,382 cells, against 25,404 frozen). ``make eco-registers`` then compares the frozen and the patched netlist register by register in two steps: the equivalence checker lists every register whose next state differs, each with a counterexample, and with the D pins of exactly those registers cut into free inputs the two netlists are proved equivalent. The list has 158 registers, all in the output packer:

- ``u_output_packer.out_data[133]`` to ``[167]`` and ``[173]`` to ``[216]`` (79 registers);
- ``u_output_packer.skid_data[133]`` to ``[167]`` and ``[173]`` to ``[216]`` (79 registers).

Bits 128 to 132 and 168 to 172 read 0 before and after the change, so their registers are not on the list. Only the fan-in cones of these registers are patched. ``make eco-registers-bad`` leaves ``out_data[200]`` off the list, and the proof with the short list failed as it must (not equivalent).

3. The patch and its repair
---------------------------

The ECO stage (eco/readback.tcl) starts from the routed database of the frozen flow, whose GDS must have release 1.1.1's SHA-256 (10f914ea…); it stops if the checksum differs. It reads sign-off's parasitics of that database (``signoff run --only parasitics``), removes the fill, starts an incremental global route and hands the patched netlist to the router's netlist ECO, which gives every register, macro and output port the signal of the patched netlist and removes the gates left dead. The netlist is first given the routed layout's scan flops and chains (scripts/scan_like_layout.py), so that scan muxes, clock gates and the clock tree pair with their routed cells and stay as they are. In run 20 the netlist ECO found that 69 of the 32,037 inputs of registers, macros and output ports take another signal. It brought 21 gates of the new netlist, mended 69 signals with a few gates each, moved 89 gate inputs, proved 952 nets equal and gave up on none. Every register, macro and port paired by name, none added, removed or renamed. Of 31,486 cells 20 went and 224 came, and it took off the detailed wires of the 245 nets that it changed. The log lines are in tools/logs/readback_eco.txt.

Every kept cell is then locked for the detailed placement, which places the new cells in free sites near their loads (largest displacement 2.1 um, of new cells only), and unlocked again. The incremental global route ends, the detailed router wires the changed nets (40 violations in its first iteration, none at its end), fill goes back in, and the stage lists every cell added, removed, resized or moved. It fails if a changed cell lies outside the fan-in cones of the listed registers: ``make eco-scope-bad`` leaves out ``out_data[200]`` and ``skid_data[200]`` (the two share the cone of their data, so either alone keeps that cone listed), and the stage failed with 3 changed cells outside the cones, as it must.

=========================  =======  =======  =======  =====  ==========================
stage                      added    removed  resized  moved  cells added
=========================  =======  =======  =======  =====  ==========================
patch (eco/readback.tcl)   224      20       0        0      69 NOR3x1, 65 INVx1, 65 AND2x2, 20 OA332x1, 5 OR2x2
repair                     4        0        0        0      BUFx10, 2 BUFx5, BUFx4f
=========================  =======  =======  =======  =====  ==========================

Timing and repair of the patch are judged on sign-off's parasitics. On those of the patched layout (``signoff run -D stage=patch --only parasitics``), the repair stage (eco/readback_repair.tcl) found setup at SS at -217.9 ps and hold at FF at +4.2 ps. Two nets carried the new fanout: the page manager's ``note_status`` register output and an OR gate's output (``_2247_``), which drive 74 and 71 pins after the patch, with slews near 1,470 ps against the limit of 320 ps. ``repair_design`` put four buffers on those two nets; ``repair_timing -setup`` then found no setup miss. Hold was not repaired, since both FF scenes stayed above the stage's bound of +3.0 ps. The detailed router's iterations kept three M2 opens on the repaired nets, and its last pass cleared them; its final count and the stage's DRC check were 0. The flow's own extraction afterwards gave setup +41.5 ps at SS and hold +5.3 ps at FF, as for release 1.1.1 (+41.5 and +5.2).

The ECO from the start's parasitics to the GDS took about 8 minutes (04:50 to 04:58).

4. Sign-off of kvc_eco (run 20)
-------------------------------

``signoff run signoff/kvc_eco.toml --record`` gave SIGNOFF PASS with 31 checks passed in 25 minutes; antenna and levels had nothing to judge, and record was the run that wrote the figures (19 rows of kvc_eco in runs/signoff.csv; kvc's 19 rows are unchanged). Excerpt::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  frozen       6 of 6 items passed, 167 s
            note: placement: frozen.except allows 20 changes
    PASS  equiv        6 of 6 items passed, 211 s
    PASS  lvs          7 of 7 items passed, 291 s
    PASS  slack        36 of 36 items passed, 545 s
    PASS  ir           2 of 2 items passed, 925 s
    PASS  gatesim      24 of 24 items passed, 1245 s
    PASS  drc          3 of 3 items passed, 1485 s
    PASS  mutants      2 of 2 items passed, 1500 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       2 of 2 items passed, 66 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kvc_eco: 31 passed; not applicable: antenna, levels, record

The frozen check compared the ECO'd layout with the routed database of the frozen flow, keeping ports, pins, outline, placement and clock tree; each had 0 changes outside the except list, which holds the 20 cells that the patch removed, and every name on it matched a change. Fill is not counted by the check, so it is not on the list.

Sign-off counts 464 nets rerouted. ``scripts/rerouted_nets.py``, a measurement that compares the nets of the frozen and the ECO'd DEF (``make eco-layout`` prints it; written after run 20 and run on its build), gives 208 new nets, 245 nets with other pins (the 245 whose wires the netlist ECO took off) and 13 nets whose pins stayed the same but whose wiring changed. The ECO destroyed wires only on nets whose pins changed; the 13 were rewired by the router itself, in the patch stage (the repair stage changed no other net). Two of them are leaf nets of the clock tree (``clknet_leaf_21_clk`` and ``clknet_leaf_1_u_output_packer__02226_``), each with the wiring at one pin moved, by 0.14 um and 0.07 um; another is a branch of ``scan_en``. The frozen check's clock_tree item, which found 0 changes, compares the tree's cells and connections, not its wires.

======================  ======  ======================================================
frozen figure           value   goal
======================  ======  ======================================================
cells added             228     at most 300 (patch and repair together)
cells removed           20      on the except list, each a gate of an old cone
cells resized           0
cells moved             0       0, and the clock tree unchanged (0 changes)
nets rerouted           464
======================  ======  ======================================================

=========================  ===========  ===========  ====================================
figure (sign-off)          kvc_eco      kvc (1.1.1)  goal
=========================  ===========  ===========  ====================================
setup, functional, SS      +45.742 ps   +45.742 ps   at least +43.742 ps
setup, shift, SS           +6,535.7 ps  +6,536.6 ps  at least +6,534.6 ps
hold, functional, FF       +4.216 ps    +4.215 ps    at least +2.215 ps
hold, shift, FF            +4.216 ps    +4.215 ps    at least +2.215 ps
standard-cell area         4,956.6 um²  4,935.9 um²
wire length                223,341 um   219,460 um
power, workload, TT        46.06 mW     46.05 mW     recorded (estimate)
static IR drop             1.20%        1.20%        at most 3%
DRC markers beyond stock   0            0
LVS                        clean        clean
cycles a token-head        256          256          256
latency                    268 cycles   268 cycles   at most 270
=========================  ===========  ===========  ====================================

The project's own checks on the ECO'd netlist and layout passed 4 of 4: scan shift through the 16 chains of 480 to 481 flops, every bit shifted through; the four-state reset on the patched RTL and on the routed netlist; and the routed figures, among them an SLVT share of 5.3% (1,489 of 27,946 cells; 5.4%, 1,489 of 27,738, for kvc in run 21).

5. Paths through the patch
--------------------------

``make eco-paths`` times the ECO'd database on sign-off's parasitics of run 20, one corner a session, and reports the worst path through an output pin of any of the 228 added cells:

===============  ==============================  ====================  =================================================================
check            through the patch               whole block           path
===============  ==============================  ====================  =================================================================
setup, SS        +178.1 ps (func)                +45.7 ps              ``u_output_packer.head`` to ``out_data[214]``, through ``eco3399``
hold, FF         +34.3 ps (func and shift)       +4.2 ps               ``g_index[27].subvector_index[6]`` to ``skid_data[195]``,
                                                                       through ``_06933__eco3183``
===============  ==============================  ====================  =================================================================

The setup path at SS runs from the packer's ``head`` register through its own logic and four buffers and inverters that the frozen flow's timing repair added, the last of which drives 37 loads (78.3 ps), into an OA332x1 of the frozen cone, the added AND2x2 ``eco3399`` and two more gates to ``out_data[214]``: 675.5 ps of data against a required time of 1,102.0 ps. The hold path at FF runs from a subvector index register through the added OA332x1 ``_06933__eco3183`` and two gates to ``skid_data[195]``. Both reports are in tools/logs/readback_eco.txt.

6. The layout and the package
-----------------------------

.. image:: ../doc/kvc_eco_layout.png
   :alt: the ECO'd kvc layout with the 228 added cells marked in red
   :width: 360

The picture (``make eco-picture``, committed by ``make eco-readme-picture``) shows M2 and M3 with the die and the six SRAM macros outlined and the 228 added cells marked in red. They lie by the output packer's registers in the south-east, between and beside the two table macros.

``make eco-handoff`` built the ECO'd block's package in build/kvc_eco/handoff/kvc/ with the frozen design's rules. The arrival check passed 24 of 24 and the package timing check found every port equal to the source constraints (largest difference 0.0000 ps); the whole block gave setup +41.46 ps at SS and hold +5.26 ps at FF on the package's own parasitics. The helper picked ``g_lane[5].u_lane.centroid[25]$_DFF_P_/CLK`` as reference register (+0.057 ps from the registers' mean of 229.424 ps at SS, -0.071 ps from 139.107 ps at FF), where release 1.1.1's package names ``centroid[23]``. ``make eco-handoff-bad`` failed on the damaged package and on each of the three damaged constraint files, as it must. The GDS of the ECO'd block has SHA-256 ad1929ba….

7. Release run (run 21)
-----------------------

Release 1.2 is commit e82c972, which restamps the committed views after the last commits of their sources. ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of it, in a fresh build folder, took 70 minutes (05:34 to 06:44) and ran the frozen flow, sign-off of kvc with the release bars and its own checks, the ECO, and sign-off of kvc_eco with the release bars, its own checks and ``eco-paths``::

    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       7 of 7 items passed, 200 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS kvc: 31 passed; not applicable: frozen, antenna, levels
    checks: 4 passed, 0 failed

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  frozen       6 of 6 items passed, 143 s
            note: placement: frozen.except allows 20 changes
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       2 of 2 items passed, 68 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS kvc_eco: 32 passed; not applicable: antenna, levels
    checks: 4 passed, 0 failed

Both reports say ``"release": true`` with nothing open, and the record check found each design's figures equal to its rows of runs/signoff.csv. The GDS of kvc has release 1.1.1's SHA-256 (10f914ea…) and that of kvc_eco the same as in run 20 (ad1929ba…); the ECO's figures, the rerouted nets and the paths through the patch are those of run 20.

Then ``make handoff handoff-bad eco-handoff eco-handoff-bad`` in the same checkout: both packages passed the arrival check 24 of 24 and the package timing check with every port at 0.0000 ps (kvc +41.46 and +5.23 ps, kvc_eco +41.46 and +5.26 ps for the whole block), each named the same reference register as before (kvc ``centroid[23]``, kvc_eco ``centroid[25]``), and each damaged package and constraint file failed as it must. The CI suite (``make test``, 10 of 10) passed on a clean clone of e82c972 in 9 minutes 24 seconds.

8. Release 1.1.1 still builds (run 19)
--------------------------------------

``make handoff`` from a clean checkout of 7f28700 in a fresh build folder gave the GDS with SHA-256 10f914eacacf273b9ad648ffe1af1d2ec656344a2b7bdc8be9d345f59f707ef6, release 1.1.1's, and passed its arrival check and package timing check. The candidate's build in run 20 gave the same checksum, which the ECO stage checks before it starts.

9. Not done, and weak points
----------------------------

- The scope check of the ECO stage counts changed cells against the fan-in cones of the listed registers. Registers whose data share a cone (here each bit's output and skid register) keep one another's cones listed, so leaving one of them off the list is caught by the register proof (``eco-registers-bad``), not by the scope check.
- Sign-off's mutant draw placed no mutant in the readback lines; the 16 own mutants stand in for it and run in CI.
- The router rewired 13 nets whose pins the ECO did not change, among them two leaf clock nets, each at one pin (section 4). The stage destroyed no wire of those nets. It does not mark the other nets' wires as fixed, since fixed wires are reported to stall this router (not tried here), so the change stands; sign-off's slack of the block did not move (+45.742 ps at SS, +4.216 ps at FF).
- Hold at FF stays at +4.2 ps, as in release 1.1.1, so the margin left is as small as it was. Setup in the shift mode lost 0.9 ps (+6,535.7 against +6,536.6 ps), within the goal.
- The package's reference register differs from release 1.1.1's (``centroid[25]`` for ``centroid[23]``). On the package's own parasitics the registers' mean clock arrival is 0.18 ps later at SS and 0.09 ps later at FF than in release 1.1.1's package, with the clock tree unchanged; the cause was not traced. A top that took its port budgets from release 1.1.1's package should read them again from this one.
- The other listed weaknesses of release 1.1.1 (README, Status) hold for the ECO'd block as well.
