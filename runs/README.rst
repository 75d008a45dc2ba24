Runs
====

Each row is a run that decided something. Slack is at SS (setup) and FF (hold) in ps, from the flow's own timer unless the row says sign-off. Area is standard-cell area without the macros (6,320 um²). The records beside this page give the diagnosis and the figures before and after.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area (um²)
     - record
   * - 1
     - first synthesis, LANES 16 and 8
     - synthesis
     - 0 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 3,960
     - lanes.rst
   * - 2
     - trial synthesis, 24,067 cells
     - detailed placement
     - +29.9
     - 0
     - +5.0
     - n/a
     - n/a
     - 4,437 (after the scan swap)
     - trial_placement.rst
   * - 3
     - first full RTL, 25,312 cells
     - GDS, sign-off slack, electrical, routing, clocks, placement, macros, grid, DRC, LVS
     - +38.0 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 0
     - 0
     - 5,319.5
     - first_route.rst
   * - 4
     - final RTL, 25,410 cells
     - GDS and views, every stage with the router in strict mode
     - +32.3
     - 0
     - +8.3
     - 0
     - 0
     - 5,402 (after global route)
     - strict_router.rst
   * - 5
     - final RTL, 25,410 cells
     - whole sign-off and own checks
     - +38.6 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 0
     - 0
     - 5,292.7
     - signoff_first.rst
   * - 6
     - final RTL, clean checkout
     - make signoff, SIGNOFF PASS
     - +38.6 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 0
     - 0
     - 5,292.7
     - signoff_clean.rst
   * - 7
     - final RTL, clean checkout of 79498f9
     - make signoff with faults and committed views, SIGNOFF PASS
     - +38.6 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 0
     - 0
     - 5,292.7
     - closure.rst, mutant_drain.rst
   * - 8
     - release 1.0, clean checkout of b9c25a3
     - make signoff and signoff --release, both SIGNOFF PASS; make handoff
     - +38.6 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 0
     - 0
     - 5,292.7
     - release.rst
   * - 9
     - clean checkout of f000c06, GDS without dates
     - make signoff, SIGNOFF PASS; make handoff
     - +38.6 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 0
     - 0
     - 5,292.7
     - release.rst
   * - 10
     - release 1.0 layout (3c91a36), tree saved before repair (6e4a8dd)
     - hold census and anatomy, no change to the layout
     - +32.3
     - 0
     - +8.3
     - 0
     - 0
     - 5,292.7
     - hold_recovery.rst
   * - 11
     - trials B to J from the 1.0 placement, flow scripts changed
     - global route of each trial; J routed and sign-off slack, electrical, clocks
     - +48.7 (J, sign-off)
     - 0
     - +0.4 (J, sign-off)
     - 0
     - 0
     - 4,936.1 (J)
     - hold_recovery.rst
   * - 12
     - release 1.1 flow, clean checkout of d57696c
     - make signoff --record
     - +45.7 (sign-off)
     - 0
     - +4.2 (sign-off)
     - 0
     - 0
     - 4,935.9
     - hold_recovery.rst
   * - 13
     - clean checkout of a941b4c
     - make signoff: SIGNOFF FAIL on rebuilt alone (the views' first line named an older source commit)
     - +45.7 (sign-off)
     - 0
     - +4.2 (sign-off)
     - 0
     - 0
     - 4,935.9
     - hold_recovery.rst
   * - 14
     - release 1.1, clean checkout of 9b000f9
     - make signoff with the release bars, SIGNOFF PASS, nothing open; make handoff
     - +45.7 (sign-off)
     - 0
     - +4.2 (sign-off)
     - 0
     - 0
     - 4,935.9
     - hold_recovery.rst
   * - 15
     - clean checkout of 437c9c6 (release 1.1's layout)
     - make handoff with the package timing check, make handoff-bad, make handoff-signoff-spef on run 14's parasitics
     - +41.5 (package timing)
     - 0
     - +5.2 (package timing)
     - 0
     - 0
     - 4,935.9
     - handoff_constraints.rst
   * - 16
     - clean checkout of 3f741c3
     - make signoff with the release bars, SIGNOFF PASS; make handoff, handoff-bad, handoff-signoff-spef
     - +45.7 (sign-off)
     - 0
     - +4.2 (sign-off)
     - 0
     - 0
     - 4,935.9
     - handoff_constraints.rst
   * - 17
     - release 1.1, clean checkout of 9b000f9
     - make handoff: the arrival check 23 of 23, GDS as in run 14
     - +41.5
     - 0
     - +5.2
     - 0
     - 0
     - 4,935.9
     - handoff_constraints.rst
   * - 18
     - release 1.1.1, clean checkout of 7f28700
     - make signoff with the release bars, SIGNOFF PASS, nothing open; make handoff, handoff-bad, handoff-signoff-spef
     - +45.7 (sign-off)
     - 0
     - +4.2 (sign-off)
     - 0
     - 0
     - 4,935.9
     - handoff_constraints.rst
   * - 19
     - release 1.1.1, clean checkout of 7f28700
     - make handoff: GDS 10f914ea… as in run 18, the arrival check and the package timing check
     - +41.5
     - 0
     - +5.2
     - 0
     - 0
     - 4,935.9
     - readback_eco.rst
   * - 20
     - release 1.2 candidate fdffa83: kvc_eco, the readback ECO on run 19's layout, 228 cells added and 20 removed
     - make signoff-eco with --record, SIGNOFF PASS; eco-scope-bad, eco-registers-bad, eco-handoff, eco-handoff-bad
     - +45.7 (sign-off)
     - 0
     - +4.2 (sign-off)
     - 0
     - 0
     - 4,956.6
     - readback_eco.rst
   * - 21
     - release 1.2, clean checkout of e82c972
     - make signoff with the release bars: SIGNOFF PASS for kvc and kvc_eco, nothing open; make handoff, handoff-bad, eco-handoff, eco-handoff-bad
     - +45.7 (sign-off)
     - 0
     - +4.2 (sign-off)
     - 0
     - 0
     - 4,935.9 (kvc), 4,956.6 (kvc_eco)
     - readback_eco.rst
   * - 22
     - release 1.1.1's routed layout (GDS 10f914ea…), fresh build at 4cdeef0
     - make stage-slacks with kvc_fast's constraints (800 ps) and kvc's (941 ps), no change to the layout
     - -99.5 (800 ps), +41.5 (941 ps)
     - not reported
     - n/a (setup only)
     - 0 (release 1.1.1)
     - 0 (release 1.1.1)
     - 4,935.9
     - fast_plan.rst
   * - 23
     - kvc_fast, release 1.1.1's RTL at 800 ps, 25,502 cells, fresh build at 4cdeef0
     - make fast-gds, fast-signoff with --record (SIGNOFF PASS on the second run), compare-pins, fast-handoff, fast-handoff-bad
     - +37.7 (sign-off)
     - 0
     - +3.0 (sign-off)
     - 0
     - 0
     - 4,949.0
     - fast_grade.rst
   * - 24
     - release 1.3, clean checkout of 55fdb4c
     - make signoff with the release bars: SIGNOFF PASS for kvc, kvc_eco and kvc_fast, nothing open, pins equal; the three packages and their -bad targets
     - +37.7 (kvc_fast, sign-off)
     - 0
     - +3.0 (kvc_fast, sign-off)
     - 0
     - 0
     - 4,935.9 (kvc), 4,956.6 (kvc_eco), 4,949.0 (kvc_fast)
     - release_1_3.rst
   * - 25
     - kvc_compact, release 1.2's patched RTL, 25,388 cells, in a die of 109.512 by 164.268 um, fresh build
     - placement and global route, power at global route beside kvc's
     - -13.4 (placed), +33.9 (global route)
     - -54.5 (placed), 0
     - +5.2 (global route)
     - 1 track on 1 gcell edge
     - not routed
     - 4,945.3 (global route)
     - compact_grade.rst
   * - 26
     - kvc_compact as run 25
     - global route with fuller leaf clusters and power recovery, both without effect and taken out
     - +27.9 (global route)
     - 0
     - +5.2 (global route)
     - 3 tracks
     - not routed
     - not recorded
     - compact_grade.rst
   * - 27
     - kvc_compact as run 25, with BUFx8 and BUFx6f beside BUFx12f in the clock tree
     - GDS (fbb4154f…), sign-off's power and drop checks alone
     - +97.5
     - 0
     - +5.1
     - 1 track on 1 gcell edge before detailed routing
     - 0 router violations
     - 4,973.5
     - compact_grade.rst
   * - 28
     - kvc_compact, run 27's layout
     - make compact-signoff: 29 checks passed, rebuilt and record failed for want of committed views and figures
     - +104.1 (sign-off)
     - 0
     - +4.3 (sign-off)
     - as run 27
     - 0 beyond the stock markers
     - 4,973.5
     - compact_grade.rst
   * - 29
     - kvc_compact, run 27's layout rebuilt from the sources (GDS fbb4154f…)
     - make compact-signoff with --record (SIGNOFF PASS), pin-order, compact-handoff, compact-handoff-bad
     - +104.1 (sign-off)
     - 0
     - +4.3 (sign-off)
     - as run 27
     - 0 beyond the stock markers
     - 4,973.5
     - compact_grade.rst
   * - 30
     - release 1.4, clean checkout of 23c92d4
     - make signoff with the release bars: SIGNOFF PASS for kvc, kvc_eco, kvc_fast and kvc_compact, nothing open, pins equal and in order; the four packages and their -bad targets
     - +104.1 (kvc_compact, sign-off)
     - 0
     - +4.3 (kvc_compact, sign-off)
     - 1 track on 1 gcell edge before detailed routing (kvc_compact, as run 27)
     - 0 beyond the stock markers
     - 4,935.9 (kvc), 4,956.6 (kvc_eco), 4,949.0 (kvc_fast), 4,973.5 (kvc_compact)
     - release_1_4.rst
   * - 31
     - release 1.4's kvc_compact, its tree before repair, setup repair again with one option changed at a time
     - clock-tree stage
     - +24.3 to +31.7 (placement estimates)
     - 0
     - -36.5 (422 hold cells in every case)
     - n/a
     - n/a
     - not recorded
     - compact_hold.rst
   * - 32
     - kvc_compact without setup repair after the tree
     - global route
     - +36.3
     - 0
     - +5.2
     - 5 tracks, none after repair
     - not routed
     - not recorded
     - compact_hold.rst
   * - 33
     - as run 32, setup margin 50 ps
     - global route
     - +59.7
     - 0
     - +5.2
     - 5 tracks, 1 after repair
     - not routed
     - not recorded
     - compact_hold.rst
   * - 34
     - as run 33, the output packer in a region east of u_page_table
     - global route
     - +65.2
     - 0
     - +5.2
     - 138 tracks on 134 edges, 158 after repair
     - not routed
     - not recorded
     - compact_hold.rst
   * - 35
     - as run 33, 10% of M6 held back at global routing
     - global route
     - +63.6
     - 0
     - +5.2
     - none
     - not routed
     - not recorded
     - compact_hold.rst
   * - 36 to 40
     - release 1.4's kvc_compact with five shapes of lane regions
     - global route
     - see the record
     - 0
     - see the record
     - see the record
     - not routed
     - not recorded
     - compact_lanes.rst
   * - 41
     - lane regions as run 39, removed before detailed placement
     - global route
     - +39.1
     - 0
     - +5.3
     - 2 tracks on 2 edges
     - not routed
     - not recorded
     - compact_lanes.rst
   * - 42
     - kvc_compact with spare cells (42 groups), lane regions, setup repair from global routing, the M6 reserve
     - make compact-signoff with --record: failed the hold goal (+2.07 ps); record not kept
     - +80.8 (sign-off)
     - 0
     - +2.1 (sign-off)
     - none
     - 0 beyond the stock markers
     - 5,012.1
     - compact_signoff.rst
   * - 43
     - as run 42, spare flops by place, 28 um reach among the lanes, ECO hold margin 8 ps (GDS 53fc38ad…)
     - make compact-signoff with --record (SIGNOFF PASS), compact-check-spares, placed and routed
     - +109.9 (sign-off)
     - 0
     - +6.9 (sign-off)
     - none
     - 0 beyond the stock markers
     - 5,009.5
     - compact_signoff.rst
   * - 44
     - run 43's GDS
     - sign-off's DRC with --seed 2 and --seed 3: 73 of 187 windows covered by the three draws
     - as run 43
     - 0
     - as run 43
     - none
     - 0 beyond the stock markers
     - 5,009.5
     - compact_signoff.rst
   * - 45
     - run 43's layout
     - views, make compact-handoff and compact-handoff-bad, pin-order; kvc, kvc_eco and kvc_fast rebuilt with their GDS
     - +103.2 (package timing)
     - 0
     - +8.2 (package timing)
     - none
     - n/a
     - 5,009.5
     - compact_signoff.rst
   * - 46
     - release 1.5, clean checkout of 7b8f7cb
     - make signoff with the release bars: SIGNOFF PASS for kvc, kvc_eco, kvc_fast and kvc_compact, nothing open, pins equal and in order; the four packages and their -bad targets
     - +109.9 (kvc_compact, sign-off)
     - 0
     - +6.9 (kvc_compact, sign-off)
     - none (kvc_compact)
     - 0 beyond the stock markers
     - 4,935.9 (kvc), 4,956.6 (kvc_eco), 4,949.0 (kvc_fast), 5,009.5 (kvc_compact)
     - release_1_5.rst
   * - 47
     - kvc_compact_a1: A0's routed layout and the fix's 16 spare gates
     - ECO stage to GDS: netlist change, scratch routes on M2 to M4, splice, router check, mask comparison
     - +103.2 (flow)
     - 0
     - +8.2 (flow)
     - none
     - 0 (router's check of the spliced layout)
     - 5,009.5
     - compact_a1.rst
   * - 48
     - kvc_compact_a1
     - sign-off with ``--record``: SIGNOFF PASS, faults 3 of 3, own checks and equivalence
     - +109.9 (sign-off)
     - 0
     - +6.9 (sign-off)
     - none
     - 0 beyond the stock markers
     - 5,009.5
     - compact_a1.rst
   * - 49
     - kvc_compact_a1's two wrong layouts
     - sign-off's logic, layout and LVS checks on each
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,009.5
     - compact_a1.rst
   * - 50
     - kvc_compact_a1
     - DRC draws with seeds 2 to 10 over the windows that hold a changed mask
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 beyond the stock markers in all 13 changed windows (108 of 187 windows over ten draws)
     - 5,009.5
     - compact_a1.rst
   * - 51
     - kvc_compact_a1
     - views, package and its checks
     - +103.20 (package timing)
     - none
     - +8.16 (package timing)
     - n/a
     - n/a
     - 5,009.5
     - compact_a1.rst
   * - 52
     - release 1.6, clean checkout of 642e225
     - make signoff with the release bars: SIGNOFF PASS for kvc, kvc_eco, kvc_fast, kvc_compact and kvc_compact_a1, nothing open, pins equal and in order
     - +109.9 (kvc_compact_a1, sign-off)
     - 0
     - +6.9 (kvc_compact_a1, sign-off)
     - none
     - 0 beyond the stock markers
     - 4,935.9 (kvc), 4,956.6 (kvc_eco), 4,949.0 (kvc_fast), 5,009.5 (kvc_compact and kvc_compact_a1)
     - release_1_6.rst
   * - 53
     - kvc_wide, one channel, lane pin boxes in the lanes' regions
     - routed, and a trial sign-off (frozen's start unreadable, no views)
     - +77.1 (flow), +82.2 (sign-off)
     - 0
     - +8.1 (flow), +6.9 (sign-off)
     - none
     - 0 beyond the stock markers
     - 5,008.6 (sign-off's 28,522 cells)
     - wide_floorplan.rst
   * - 54
     - kvc_wide, lanes as slabs beside their slices
     - routed
     - +90.2 (flow)
     - 0
     - +8.0 (flow)
     - none
     - n/a
     - 4,987.8
     - wide_floorplan.rst
   * - 55
     - kvc_wide, centroid boxes
     - routed, sign-off with --record (PASS), figure check failed on 495 hold cells
     - +111.8 (sign-off)
     - 0
     - +5.7 (sign-off)
     - none
     - 0 beyond the stock markers
     - 5,031.5
     - wide_floorplan.rst
   * - 56
     - kvc_wide, macros clocked 60 ps ahead
     - routed (trial), 185 hold cells
     - +71.0 (flow)
     - 0
     - +8.1 (flow)
     - none
     - n/a
     - 5,008.6
     - wide_floorplan.rst
   * - 57
     - kvc_wide, commit 04ca731
     - sign-off with --record: SIGNOFF PASS, 31 checks, project checks 4 of 4
     - +82.4 (sign-off)
     - 0
     - +6.1 (sign-off)
     - none
     - 0 beyond the stock markers
     - 5,008.6
     - wide_signoff.rst
   * - 58
     - kvc_wide, run 57's layout
     - two more DRC draws, views, package and its checks
     - +119.6 (package timing, east outputs)
     - none
     - +7.3 (package timing, west inputs)
     - n/a
     - 0 beyond the stock markers in 69 windows
     - 5,008.6
     - wide_signoff.rst
   * - 59
     - clean clone of e25b074
     - GDS of all six designs rebuilt, the five earlier ones equal to their releases
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - wide_signoff.rst
   * - 60
     - kvc, the parser's mend
     - sign-off with --record: FAIL, electrical (12 SE pins at 0.3242 ns slew)
     - +43.8 (sign-off)
     - 0
     - +4.6 (sign-off)
     - none
     - 0 beyond the stock markers
     - 4,944.5
     - release_1_8.rst
   * - 61
     - kvc_fast, the parser's mend
     - sign-off with --record: PASS, 30 checks
     - +32.8 (sign-off)
     - 0
     - +4.0 (sign-off)
     - none
     - 0 beyond the stock markers
     - 4,958.9
     - release_1_8.rst
   * - 62
     - kvc_compact, the parser's mend
     - sign-off with --record: FAIL, energy 11,105 pJ; figure check, 457 hold cells
     - +78.6 (sign-off)
     - 0
     - +6.5 (sign-off)
     - none
     - 0 beyond the stock markers
     - 5,053.0
     - release_1_8.rst
   * - 63
     - kvc, scan_en kept out of placement
     - sign-off with --record: PASS, 30 checks
     - +40.2 (sign-off)
     - 0
     - +3.5 (sign-off)
     - none
     - 0 beyond the stock markers
     - 4,959.2
     - release_1_8.rst
   * - 64
     - kvc_wide, the parser's mend
     - sign-off with --record: PASS, 31 checks
     - +90.6 (sign-off)
     - 0
     - +6.9 (sign-off)
     - none
     - 0 beyond the stock markers
     - 4,997.2
     - release_1_8.rst
   * - 65
     - kvc_eco, readback ECO on run 63's layout
     - sign-off with --record: FAIL, frozen (the repair resized a cell of kvc)
     - +40.2 (sign-off)
     - 0
     - +3.5 (sign-off)
     - none
     - 0 beyond the stock markers
     - 4,971.8
     - release_1_8.rst
   * - 66
     - kvc_compact, macros clocked 60 ps ahead
     - sign-off with --record: FAIL, energy 11,112 pJ (stopped after goals)
     - n/a
     - 0
     - n/a
     - none
     - n/a
     - 5,033.6 (flow)
     - release_1_8.rst
   * - 67
     - clean clone of bfb7e89
     - GDS of all six designs rebuilt as signed off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_8.rst
   * - 68
     - kvc_eco, repair that only adds buffers
     - sign-off with --record: PASS, 31 checks
     - +40.2 (sign-off)
     - 0
     - +3.5 (sign-off)
     - none
     - 0 beyond the stock markers
     - 4,971.7
     - release_1_8.rst
   * - 69
     - kvc_compact, clock leaves at 45 ps
     - sign-off with --record: PASS, 30 checks
     - +72.5 (sign-off)
     - 0
     - +6.7 (sign-off)
     - none
     - 0 beyond the stock markers
     - 5,008.3
     - release_1_8.rst
   * - 70
     - kvc_compact_a1, A1's fix on run 69's layout
     - sign-off with --record: PASS, 31 checks
     - +72.5 (sign-off)
     - 0
     - +6.7 (sign-off)
     - none
     - 0 beyond the stock markers
     - 5,008.3
     - release_1_8.rst
