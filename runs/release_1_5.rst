Release 1.5 (run 46)
====================

Release 1.5 is commit 7b8f7cb. We cloned it into a fresh folder beside the project, linked its build folder to an empty folder, and ran ``make signoff SIGNOFF_FLAGS=--release``. That builds every stage of kvc, kvc_eco, kvc_fast and kvc_compact from the sources, signs off each with the release bars, runs the project's own checks on each, compares kvc_fast's pins with kvc's and checks kvc_compact's pin order against kvc's. It took 84 minutes and ended with exit status 0. The packages and their bad cases followed in the same checkout, 90 minutes in all.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS kvc: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS kvc_eco: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS kvc_fast: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS kvc_compact: 31 passed; not applicable: frozen, antenna, levels
   compare_pins: 610 pins compared (2 supply), 0 differ (0 supply), size equal
   pin_order: 610 pins, 0 failures, 0 pins beside a macro or its halo

Each report has ``"release": true`` and nothing open, and signoff/pending is empty. The lock check passed for all four, the rebuilt check found the committed views equal to the fresh ones, and the record check found every figure equal to runs/signoff.csv (21 items for kvc and kvc_eco, 22 for kvc_fast and kvc_compact). kvc_compact's goals passed 8 of 8, its setup and hold goals among them. The own checks passed 4 of 4 on each design: the scan shift through 16 chains, the reset check on the RTL and on the routed netlist, and the routed figures.

========================  ===========  ==========  ============  ========================================================================
design                    setup at SS  hold at FF  power at TT   GDS SHA-256
========================  ===========  ==========  ============  ========================================================================
kvc (release 1.1.1)       +45.742 ps   +4.215 ps   46.05 mW      10f914eacacf273b9ad648ffe1af1d2ec656344a2b7bdc8be9d345f59f707ef6
kvc_eco (release 1.2)     +45.742 ps   +4.216 ps   46.06 mW      ad1929ba03fe596e308bf5c3d9e45504d53c81f84184425aebfccb981a266c42
kvc_fast (release 1.3)    +37.694 ps   +3.032 ps   54.32 mW      1226b903b9567fcd1c56216eeb4a983d7aab8e022b17bd1c759ff45e5de6dde2
kvc_compact (1.5)         +109.890 ps  +6.868 ps   45.93 mW      53fc38adb76473d1fc70c2447ebf983b8de5e1f3a68a3fdb18b801de232ce624
========================  ===========  ==========  ============  ========================================================================

kvc's, kvc_eco's and kvc_fast's GDS are those of releases 1.1.1, 1.2 and 1.3, so the shared scripts' changes for kvc_compact left all three layouts as they were. kvc_compact's GDS equals that of run 43, built in another folder.

Packages
--------

In the same checkout ``make handoff``, ``eco-handoff``, ``fast-handoff`` and ``compact-handoff`` each passed the arrival check 24 of 24 and the package timing check with every port at 0.0000 ps from the source constraints. Each ``-bad`` target failed as it must, on the damaged package and on the budget, pin and outside cases of the package timing check. ``make pin-order-bad`` failed on both of its damaged LEFs.

===========  ==================================  ==========================================
package      package timing, SS setup, FF hold   sign-off's record
===========  ==================================  ==========================================
kvc          +41.46 ps, +5.23 ps                 +45.74 ps, +4.21 ps
kvc_eco      +41.46 ps, +5.26 ps                 +45.74 ps, +4.22 ps
kvc_fast     +32.82 ps, +5.43 ps                 +37.69 ps, +3.03 ps
kvc_compact  +103.20 ps, +8.16 ps                +109.89 ps, +6.87 ps
===========  ==================================  ==========================================

Not checked
-----------

CI (``.ci/run`` with an empty HOME) passed 20 of 20 stages in 9.3 minutes on a clean clone of 613cbbb. The commits after it up to 7b8f7cb, and the commit that records this run, change only documents and run records. The spare cells were not used in a trial fix.
