Release 1.3 (run 24)
====================

Release 1.3 is commit 55fdb4c. We cloned it into a fresh folder beside the project, linked its build folder to an empty folder, and ran ``make signoff SIGNOFF_FLAGS=--release``. That builds every stage of kvc, kvc_eco and kvc_fast from the sources, signs off each with the release bars, runs the project's own checks on each, and compares kvc_fast's pins with kvc's. It took 65 minutes and ended with exit status 0.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS kvc: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS kvc_eco: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS kvc_fast: 31 passed; not applicable: frozen, antenna, levels
   compare_pins: 610 pins compared (2 supply), 0 differ (0 supply), size equal

Each report has ``"release": true`` and nothing open, and signoff/pending is empty. The lock check passed for all three, the rebuilt check found the committed views equal to the fresh ones, and the record check found every figure equal to runs/signoff.csv (21 of 21 for kvc and kvc_eco, 22 of 22 for kvc_fast). The own checks passed 4 of 4 on each design: the scan shift through 16 chains of 480 to 481 flops, the reset check on the RTL and on the routed netlist, and the routed figures (6 of 6).

=====================  =====================  ===============  ============  =============  ========================================================================
design                 setup at SS            hold at FF       power at TT   record         GDS SHA-256
=====================  =====================  ===============  ============  =============  ========================================================================
kvc (release 1.1.1)    +45.742 ps             +4.215 ps        46.05 mW      21 of 21       10f914eacacf273b9ad648ffe1af1d2ec656344a2b7bdc8be9d345f59f707ef6
kvc_eco (release 1.2)  +45.742 ps             +4.216 ps        46.06 mW      21 of 21       ad1929ba03fe596e308bf5c3d9e45504d53c81f84184425aebfccb981a266c42
kvc_fast (1.3)         +37.694 ps             +3.032 ps        54.32 mW      22 of 22       1226b903b9567fcd1c56216eeb4a983d7aab8e022b17bd1c759ff45e5de6dde2
=====================  =====================  ===============  ============  =============  ========================================================================

kvc's and kvc_eco's GDS are those of releases 1.1.1 and 1.2, so the shared flow's changes for kvc_fast left both layouts as they were, and release 1.2 still builds. kvc_fast's GDS equals that of run 23, built in another folder.

Packages
--------

In the same checkout ``make handoff``, ``make eco-handoff`` and ``make fast-handoff`` each passed the arrival check 24 of 24 and the package timing check with every port at 0.0000 ps from the source constraints. Each ``-bad`` target failed as it must: the damaged package with 5 of 24 checks failing and every expected line seen, and the budget, pin and outside cases of the package timing check each failing for its own reason.

=========  ==================================  ==========================================
package    package timing, SS setup, FF hold   sign-off's record
=========  ==================================  ==========================================
kvc        +41.46 ps, +5.23 ps                 +45.74 ps, +4.21 ps
kvc_eco    +41.46 ps, +5.26 ps                 +45.74 ps, +4.22 ps
kvc_fast   +32.82 ps, +5.43 ps                 +37.69 ps, +3.03 ps
=========  ==================================  ==========================================

Not checked
-----------

A first attempt of this run was stopped after kvc's sign-off. Its clone stood in a folder where sign-off found no lock to compare with, and the lock check was reported not applicable. This run was made from a clone beside the project, where the lock check ran. The first attempt's kvc result (SIGNOFF PASS, record 21 of 21, GDS 10f914ea…) agrees with this run, but it is not counted.

CI (``.ci/run`` with an empty HOME) passed 14 of 14 stages in 7.5 minutes on a clean clone of 8ee9c66, whose sources are those of 55fdb4c, since 55fdb4c changes only the README and the release notes.
