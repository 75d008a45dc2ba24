Release 1.0 (run 8)
===================

Release 1.0 is commit b9c25a3. We cloned it into a fresh folder and ran ``make signoff`` there, which builds every stage from the sources, runs the whole sign-off and then the project's own checks. In the same checkout and on the same build we then ran ``signoff run signoff/kvc.toml --release``, which applies the release bars and lets nothing stay open. The layout is the one of runs 5 to 7 (routed DEF 1fd91d09…), so the figures are those of run 7.

make signoff
------------

The run took 49 minutes on four cores. Record was compared this time, against the figures that run 7 wrote, and all 21 agreed.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  slack        36 of 36 items passed, 740 s
   PASS  ir           2 of 2 items passed, 1742 s
   PASS  gatesim      24 of 24 items passed, 2004 s
   PASS  drc          3 of 3 items passed, 2227 s
   PASS  mutants      2 of 2 items passed, 2272 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       7 of 7 items passed, 272 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS kvc: 31 passed; not applicable: frozen, antenna, levels
   checks: 4 passed, 0 failed

The project's own checks are the scan shift through all 16 chains, the four-state reset on the RTL and on the routed netlist, and the routed figures:

.. code-block:: text

   lane to tree worst setup slack at SS    711.9 ps
   lane to tree worst path                 g_lane[12].u_lane.distance[16]$_DFF_P_/QN to u_argmin_tree.distance[232]$_DFF_P_/D
   lane to lane worst setup slack at SS    32.3 ps   g_lane[10].u_lane.square[48]$_DFF_P_/QN to g_lane[10].u_lane.distance[16]$_DFF_P_/D
   tree to tree worst setup slack at SS    53.6 ps   u_argmin_tree.quad_distance[56]$_DFF_P_/QN to u_argmin_tree.min_lane[1]$_DFF_P_/D
   longest lane to tree net                40.5 um (_1537_)
   cycles per token-head, sustained        256       at most 4096 / 16 = 256
   latency, sustained                      268 cycles at most 256 + 14 = 270
   routed_figures: 5 passed, 0 failed

Release bars
------------

``signoff run signoff/kvc.toml --release`` took 44 minutes and passed, with no item open (signoff/pending is empty) and the report marked as a release (``"release": true``).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  slack        36 of 36 items passed, 720 s
   PASS  gatesim      24 of 24 items passed, 1826 s
   PASS  drc          3 of 3 items passed, 2290 s
   PASS  mutants      2 of 2 items passed, 2315 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       7 of 7 items passed, 288 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS kvc: 31 passed; not applicable: frozen, antenna, levels

Frozen had nothing to judge because the configuration freezes no start database, antenna because the kit has no antenna rules, and levels because no macro is a hardened block of our own.

The package
-----------

``make handoff`` in the same checkout assembled build/handoff/kvc/ and its arrival check passed 23 of 23, and ``make handoff-bad`` failed on the damaged package with the four expected lines. The manifest names commit b9c25a3, the routed DEF above and the flow run c35d3c21….

=================  ==========  ======================================================================
file               size        SHA-256
=================  ==========  ======================================================================
kvc.gds            67.0 MB     89e48e805281050aa19a3dd169a1ed18b0c046da01712e2b27a3061473bb2e91
kvc.lef            1.8 MB      a6273a2e4fdc1e23bab6a0bdc586cb89d79950305f1bf18ad7c478ce01f6d196
kvc.v              6.3 MB      87b607d16a054f24ce6d691cbb5c54ced8113811496ee5b2c933263031506af1
kvc.spef           31.8 MB     6e7fa8f318f0c8881d1ee9a60e2798e91832f47140151beef901592a8ace4000
kvc_ss.lib         1.5 MB      0cca6ce16ac88762fbed231f065333de4ef083804f440c6dbc47078072eb7fec
kvc_tt.lib         1.5 MB      5e4594cb6b8af2bc26d23c4217e60c376b8ccd05a5f6146b1aa7e7a29276c0a8
kvc_ff.lib         1.6 MB      3186f75de7940a90d1094c09bb4a04dada04f02e3a27b0e5d31b652ff5e8a9ab
kvc_func.sdc       2.3 kB      4d47b1724a23f10f7a0340ca77a409de91ce21dfbac2bc8da0ae6d20ad9ca81e
kvc_shift.sdc      1.0 kB      6a9eeaf1e5b0d31d5c6c7bbf432f1ea65bef601a8d99807923240bc11b7e1814
kvc_boundary.tcl   0.9 kB      b5533d0f9d28884aac1e96ee8c060bf0a3462eb1dbd847fdbb88615a188f9c82
MANIFEST.txt       2.6 kB      (lists the others)
=================  ==========  ======================================================================

Not checked
-----------

The GDS checksum is not the one of run 7, although the layout is the same. The two streams differ in 708 bytes, and the first of them are the write dates in the library's and the first structure's headers. We did not check that every difference is a date. After the release the merge script stopped writing dates into the stream. Two builds of the GDS from the same DEF then gave the same checksum (6484a736…), and sign-off's DRC and LVS checks passed on that GDS (``--only drc,lvs``). Run 9 then repeated ``make signoff`` and ``make handoff`` on a clean checkout of that later commit (f000c06). Sign-off passed with 31 checks passed and frozen, antenna and levels not applicable. The own checks passed 4 of 4 and the arrival check 23 of 23, and its GDS had the same checksum (6484a736…), so the released design still builds and signs off after the change.

The two runs shared one build, so the release run did not rebuild the layout a second time. The package's constraints source the sign-off helper for the port reference, which the manifest lists but does not carry.
