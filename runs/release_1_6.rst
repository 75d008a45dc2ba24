Release 1.6 (run 52)
====================

Release 1.6 is commit 642e225. We cloned it into a fresh folder beside the project, linked its build folder to an empty folder, and ran ``make signoff SIGNOFF_FLAGS=--release``. That builds every stage of kvc, kvc_eco, kvc_fast and kvc_compact from the sources, then A1's ECO stage on the compact's fresh layout, signs off each of the five with the release bars, runs the project's own checks on each and A1's own equivalence proof, compares kvc_fast's pins with kvc's and checks kvc_compact's pin order against kvc's. It took 190 minutes and ended with exit status 0.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS kvc: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS kvc_eco: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS kvc_fast: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS kvc_compact: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS kvc_compact_a1: 32 passed; not applicable: antenna, levels
   compare_pins: 610 pins compared (2 supply), 0 differ (0 supply), size equal
   pin_order: 610 pins, 0 failures, 0 pins beside a macro or its halo

Each report has ``"release": true`` and nothing open, and signoff/pending is empty. The lock check passed for all five, the rebuilt check found the committed views equal to the fresh ones, and the record check found every figure equal to runs/signoff.csv. The own checks passed 4 of 4 on each design, and A1's routed netlist was proved equal to A1's RTL (verdict EQUIVALENT).

==========================  ===========  ==========  ============  ========================================================================
design                      setup at SS  hold at FF  power at TT   GDS SHA-256
==========================  ===========  ==========  ============  ========================================================================
kvc (release 1.1.1)         +45.742 ps   +4.215 ps   46.05 mW      10f914eacacf273b9ad648ffe1af1d2ec656344a2b7bdc8be9d345f59f707ef6
kvc_eco (release 1.2)       +45.742 ps   +4.216 ps   46.06 mW      ad1929ba03fe596e308bf5c3d9e45504d53c81f84184425aebfccb981a266c42
kvc_fast (release 1.3)      +37.694 ps   +3.032 ps   54.32 mW      1226b903b9567fcd1c56216eeb4a983d7aab8e022b17bd1c759ff45e5de6dde2
kvc_compact (1.5, A0)       +109.890 ps  +6.868 ps   45.93 mW      53fc38adb76473d1fc70c2447ebf983b8de5e1f3a68a3fdb18b801de232ce624
kvc_compact_a1 (1.6, A1)    +109.890 ps  +6.866 ps   45.93 mW      031e757df915bb2b1dcf61dab591d415ef493e91d9eadc2cfd45521df384ff6f
==========================  ===========  ==========  ============  ========================================================================

The GDS of kvc, kvc_eco, kvc_fast and kvc_compact are those of releases 1.1.1, 1.2, 1.3 and 1.5, so the changes of this release left all four layouts as they were. kvc_compact_a1's GDS equals that of run 47, built in another folder, and the A1 stage found the fresh compact's GDS to be revision A0's before it started.

Not checked
-----------

The packages were not built again in this checkout, for lack of time in the session. kvc_compact_a1's package passed its checks in run 51 on the same layout, and the other four layouts and views are unchanged since release 1.5's run 46, whose packages passed. CI (``.ci/run`` with an empty HOME) passed 21 of 21 stages in 16.4 minutes on a clean clone of bc0ae25, while this run was going on beside it. The commit that records this run changes only documents and run records.
