Hand-off constraints that stand on their own (release 1.1.1)
============================================================

Release 1.1's package held the project's two SDC files as they are. Each sources the sign-off SDC helper, which picks the register whose clock arrives nearest the registers' mean and counts every port budget from its clock pin (``at_mean_arrival``). The helper is not in the package, so an integrator could not read the constraints, and the package did not say which register the budgets count from. Release 1.1.1 changes the package and its checks only: the layout, the views' bodies and release 1.1's sign-off figures stay as they were.

1. The packaged constraints
---------------------------

``flow/package_sdc.tcl`` (a stage of ``make handoff``) reads the routed database and the flow's SPEF with the SS and FF libraries loaded together, reads both source SDC files once the parasitics are in, and asks the helper for the reference register in each mode. It then writes each source file again with three changes: a header, the line that sources the helper and the line that calls it replaced by ``set_propagated_clock [get_clocks clk]`` (which the helper had set), and ``-clock clk -reference_pin [get_pins {PIN}]`` in place of ``{*}$outside`` in every budget. It stops if a line that it replaces is missing or if the written file would still name the helper. The header names the generator, the commit of its sources, the source file with its SHA-256, the reference register, and that register's clock arrival against the registers' mean at SS and FF. The manifest lists each packaged SDC file by the checksum of the source that the layout and views were made from, and the arrival check holds the header to it.

Both modes got the same register in runs 15, 16 and 18 (``build/handoff/sdc/reference.txt``)::

    func ss g_lane[5].u_lane.centroid[23]$_DFF_P_/CLK mean 229.245 arrival 229.322 offset +0.077
    func ff g_lane[5].u_lane.centroid[23]$_DFF_P_/CLK mean 139.013 arrival 138.891 offset -0.122
    shift ss g_lane[5].u_lane.centroid[23]$_DFF_P_/CLK mean 229.245 arrival 229.322 offset +0.077
    shift ff g_lane[5].u_lane.centroid[23]$_DFF_P_/CLK mean 139.013 arrival 138.891 offset -0.122

With two corners loaded, the helper takes the register whose larger distance from the two means is the smallest. Sign-off times each mode and corner in a session of its own, where the helper takes the register nearest that corner's mean, on sign-off's own extraction. Run 14's constraints as sign-off read them (``timing/MODE/CORNER/effective.sdc``) name ``u_page_manager.entry_fill[3]$_DFF_P_/CLK`` at SS, ``u_value_quantizer.held_elements[228]$_DFF_P_/CLK`` at FF and ``g_lane[5].u_lane.centroid[30]$_DFF_P_/CLK`` at TT, the same in both modes. One SDC file can name one register, so the package names the two-corner pick, and section 3 measures what that moves.

2. The package timing check
---------------------------

``scripts/check_package_timing.py``, run by ``make handoff`` after the arrival check, times the package's own ``kvc.v`` and ``kvc.spef``:

- with the package's SDC files, one corner a session (setup at SS, hold at FF), in the functional and shift modes, each session under strace. A session may open only the package's netlist, SPEF and constraints, the 17 Liberty files of its corner (15 standard-cell files and the two SRAM views), its own script and its report; the system's loader, libraries and process files aside. Paths that the router only tried and did not find are counted, not judged (two in each session).
- with the source SDC files under constraints/, SS and FF loaded together, as the generator loaded them, so that the helper picks the same register.

For every port, the worst setup slack at SS and the worst hold slack at FF (through the input's worst end, or into the output) must agree within 0.1 ps. A port without a timed path fails, except where the constraints leave none: ``clk``; ``in_tag[11]``, which nothing reads; ``scan_en`` (case analysis in both modes); ``rst_n`` for hold in the functional mode (its hold false path) and in shift (case analysis). A port on that list that does have a path fails too, as does a session that exits with an error, a report that is missing, cut short or has a line that cannot be read, and a trace with a line that cannot be read.

``make handoff-bad`` damages copies of the packaged functional SDC in three ways, and the check failed on each in runs 15, 16 and 18:

=========  ==========================================================  ==============================================
case       damage                                                      failure
=========  ==========================================================  ==============================================
budget     the west inputs' setup budget 375 ps becomes 385 ps         272 ports differ by 10.0 ps, from ``in_valid``
pin        every reference pin renamed to one the netlist lacks        both functional sessions exit with status 2
outside    the helper sourced again from outside the package           both functional sessions opened it
=========  ==========================================================  ==============================================

The helper only defines procedures when sourced, so in the third case the timing is unchanged and only the trace tells. The arrival check's damaged package also gets a packaged SDC file with one budget counted from another register and a header that names another source; it failed with ``sdc budgets`` and twice with ``manifest sources``, as ``tests/cases/handoff_bad.expected`` requires.

3. Results
----------

Run 15 is ``make handoff``, ``make handoff-bad`` and ``make handoff-signoff-spef`` (on run 14's parasitics) from a clean checkout of 437c9c6, whose flow rebuilt release 1.1's layout: the GDS has the SHA-256 10f914ea…, the routed summary gives 27,738 cells and 4,935.9 um², and the four views differ from the committed ones in their first line alone. The arrival check passed 24 of 24 and the package timing check passed, every port agreeing to 0.0000 ps.

Run 16 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of 3f741c3, then ``make handoff``, ``make handoff-bad`` and ``make handoff-signoff-spef`` on its own sign-off parasitics. The flow and sign-off took 53 min 47 s (``-j 4``) and ended::

    PASS  rebuilt      4 of 4 items passed, 7 s
    PASS  faults       7 of 7 items passed, 280 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS kvc: 31 passed; not applicable: frozen, antenna, levels
    scan_shift: PASS: 16 chains, 7685 flops, every bit shifted through
    routed_figures: 6 passed, 0 failed

Its report has ``"release": true`` and nothing left unrun; its figures equal runs/signoff.csv (21 of 21) and its GDS has the SHA-256 10f914ea…. Then::

    check_handoff: 24 passed, 0 failed
    package timing: func setup at SS: 605 ports compared, largest difference 0.0000 ps (scan_out[15]); whole block +41.46 ps
    package timing: func hold at FF: 604 ports compared, largest difference 0.0000 ps (scan_out[15]); whole block +5.23 ps
    package timing: shift setup at SS: 604 ports compared, largest difference 0.0000 ps (scan_out[15]); whole block +6531.69 ps
    package timing: shift hold at FF: 604 ports compared, largest difference 0.0000 ps (scan_out[15]); whole block +5.23 ps
    package timing: whole block, functional mode: setup +41.46 ps at SS and hold +5.23 ps at FF, against sign-off's recorded +45.74 and +4.21 ps
    check_package_timing: passed, 0 faults

Each package session opened 21 files of the package and the kit (the netlist, the SPEF, the two constraint files and 17 Liberty files), and tried two paths that did not exist (the router's own searches). ``make handoff-bad`` failed each of its four cases as it must (section 2).

3.1 Against sign-off
~~~~~~~~~~~~~~~~~~~~

The package timing gives the whole block setup +41.46 ps at SS and hold +5.23 ps at FF; sign-off gave +45.74 and +4.21 ps. ``make handoff-signoff-spef`` times the same package with the parasitics that sign-off extracted (one file for both corners, which ``cmp`` found equal)::

    package timing: func setup at SS: 605 ports compared, largest difference 0.1642 ps (in_data[236]); whole block +45.71 ps
    package timing: func hold at FF: 604 ports compared, largest difference 0.1803 ps (scan_out[15]); whole block +4.18 ps
    check_package_timing: measured, port differences not judged, 0 faults

So the difference of 4.3 ps (setup) and 1.0 ps (hold) is the extraction's: the package's SPEF is the flow's (31.5 MB), and sign-off extracts afresh (51.8 MB). The remaining 0.03 ps, and the port differences of up to 0.18 ps, come from the register: on sign-off's wires the helper picks another one.

3.2 One corner a session, and the credit on outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check also times the source constraints one corner a session, as sign-off does, and reports the differences without judging them::

    one corner a session (measured, not judged): func setup at SS, inputs: package minus source from +0.0000 to +0.5489 ps over 290 ports
    one corner a session (measured, not judged): func setup at SS, outputs: package minus source from -24.2561 to +6.5053 ps over 315 ports
    one corner a session (measured, not judged): func hold at FF, inputs: package minus source from +0.1365 to +0.1367 ps over 289 ports
    one corner a session (measured, not judged): func hold at FF, outputs: package minus source from -12.3578 to +4.0088 ps over 315 ports

Inputs move by the difference between the two reference registers' arrivals: a setup budget counts from the late arrival and a hold budget from the early one, while the helper ranks registers by the midpoint. At SS the package's register arrives at 208.736:249.907 ps (early:late) and the register that SS alone picks, ``u_output_packer.g_entry[1].g_value[0].codes[63]``, at 208.036:250.456 ps, whose late arrivals are the 0.549 ps apart that the inputs show. Outputs move by far more. One path shows why: ``scan_out[11]``, launched by ``u_output_packer.g_entry[1].g_value[0].codes[33]``, in the check's session script followed by ``report_checks -format full_clock_expanded``, at SS, with the source constraints (SS alone) and with the package's, on the package built in the main checkout, whose netlist, parasitics and budgets are those of run 16 (the required side, shortened)::

    source constraints, SS alone                      package constraints
    ... codes[63]$_DFF_P_/CLK       1149.036          ... centroid[23]$_DFF_P_/CLK   1149.736
    clock uncertainty                -28.000          clock uncertainty              -28.000
    clock reconvergence pessimism     36.124          clock reconvergence pessimism   11.169
    output external delay           -470.000          output external delay        -470.000
    slack (MET)                      247.694          slack (MET)                    223.438

The reference registers' clocks arrive 0.7 ps apart, but the timer removes the pessimism over the clock path that the launching register shares with the reference register, and the register that SS alone picks shares 24.96 ps more of it. With the package's register the credit is 11.17 ps at SS (setup) and 6.49 ps at FF (hold) on 313 of the 315 outputs, and 16.97 and 10.12 ps on the other two; inputs get none. Each edge's worst port moved by 0.70 ps at most between the two, since the worst outputs take the common credit. The check now reports each edge's worst slack with and without that credit (doc/integration.rst, Port budgets).

3.3 The release run (run 18)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 7f28700 changes only the wording of the packaged SDC header (how the helper chose the register, and the credit on outputs) and restamps the views. Run 18 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of it, then ``make handoff``, ``make handoff-bad`` and ``make handoff-signoff-spef``. The flow and sign-off took 53 min 27 s (``-j 4``)::

    PASS  rebuilt      4 of 4 items passed, 4 s
    PASS  faults       7 of 7 items passed, 312 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS kvc: 31 passed; not applicable: frozen, antenna, levels
    scan_shift: PASS: 16 chains, 7685 flops, every bit shifted through
    reset_x rtl: PASS
    reset_x netlist: PASS
    routed_figures: 6 passed, 0 failed
    check_handoff: 24 passed, 0 failed
    check_package_timing: passed, 0 faults

Its report has ``"release": true`` and nothing left unrun. The GDS has the SHA-256 10f914ea… of release 1.1, the routed block 27,738 cells and 4,935.9 um², the fresh views equal the committed ones byte for byte, and every package timing line above (the 0.0000 ps agreement, the one-corner differences, each edge's worst slack with and without credit, and the figures on sign-off's parasitics) came out as in run 16. ``make handoff-bad`` failed all four cases as it must. The layout being release 1.1's, the README's picture of it (``make readme-picture``, doc/kvc_layout.png) stands.

Run 17 is ``make handoff`` from a clean checkout of release 1.1 (9b000f9), to see that it still builds: the same GDS (10f914ea…), and its own arrival check passed 23 of 23, with the packaged constraints of 1.1 that still source the helper.


4. What was not done
--------------------

- The check compares the package with the source constraints timed as the generator timed them. Against sign-off's own way, one corner a session, it reports the differences and does not judge them; on outputs they exceed 0.1 ps by far (section 3).
- The clock reconvergence credit of an output's budget is read from each port's worst path with the credit; the worst path without it may be another, so the "less credit" figures are the worst over the paths that the check found, one a port.
- Sign-off's SS and FF parasitics are the same file on this kit (``cmp`` in ``make handoff-signoff-spef``); the measurement uses one file for both corners and would stop if they differed.
- Only the router's timer ran the package. No other timer was tried.
- ``make handoff-signoff-spef`` reads the parasitics of a sign-off run in the same build folder, so it runs only after ``make signoff``; run 15 gave it run 14's.
- The one-path example in 3.2 comes from a one-off session, not from a committed target; the check's own figures around it do.
