Revision A1 mask change
=======================

Revision A1 of kvc_compact (kvc_compact_a1, release 1.6) makes ``irq_ring_low`` high while the free ring holds at most RING_LOW pages, where revision A0 raised it only below that level (Eranthis-KVC interface, Inclusive ring-low level). It is made on A0's routed layout, kvc_compact's GDS a7db4b9b… with the mended input parser, its macros clocked 60 ps ahead and its clock leaves aiming at 45 ps, in the metal layers alone. The fix and its reasons are in doc/plan.rst (Revision A1 of kvc_compact).

Masks
-----

Six masks change, all between V1 and M4, in 12 of the die's windows of 10 um. The figures compare A0's GDS with A1's layer by layer (make a1-changed-layers).

=====  =============  ===============  ================
mask   polygons new   polygons gone    area changed
=====  =============  ===============  ================
V1     60             44               0.034 um²
M2     71             31               0.709 um²
V2     118            46               0.053 um²
M3     120            16               3.018 um²
V3     126            0                0.054 um²
M4     57             0                3.143 um²
=====  =============  ===============  ================

Every other layer of the GDS is unchanged, the base layers and M1 among them, and so are V4 to M9. A gone polygon is old wiring of a net that is routed again, the five tie nets and ``u_page_manager._0568_``, all of which ran on M2 and M3 alone. The new VIA12 pads on M1 all lie inside cell pins, so the M1 mask does not change.

Cells
-----

No cell is added, removed, moved or resized. Sixteen spare gates of five groups are rewired, and the register ``u_page_manager.ring_low_level$_DFF_P_`` takes its D from the fix.

=====  ==================================  ====================================
group  gates used                          function
=====  ==================================  ====================================
g18    XOR2, XNOR2, NAND2, NOR3, NOR2,     bits 3 and 4, the OR into the
       AO21                                register's D
g15    XOR2, XNOR2, NAND2                  bits 7 and 8
g22    XOR2, XNOR2, NAND2                  bits 5 and 6
g17    XOR2, XNOR2, NAND2                  bits 0 and 1
g11    XOR2                                bit 2
=====  ==================================  ====================================

The used gates and their groups' tie nets lose dont_touch. The other gates of these groups, the 38 other groups and all 21 spare flops stay tied and dont_touch. A1 keeps 543 spare gates and the 21 flops besides the 43 ties (make a1-spares).

Nets
----

Forty nets change, and sign-off's frozen check counts 40 nets rerouted.

- 16 new nets between the fix's gates and into the register's D, named ``a1_*``.
- 18 nets that gain a load keep their wiring and gain a branch from the nearest segment. They are the nine RING_LOW bits (``net862`` and ``net864`` for bits 0 and 1, after the two inverters that timing repair put on their QN, and ``_0813_`` to ``_0819_``) and one net of each count bit (``_0820_``, ``_2325_``, ``_0822_``, ``_0823_``, ``_2329_``, ``_2335_``, ``_0826_``, ``u_page_manager._0332_``, ``_0828_``).
- 5 tie nets (``spare_g11_tie_lo``, ``spare_g15_tie_lo``, ``spare_g17_tie_lo``, ``spare_g18_tie_lo``, ``spare_g22_tie_lo``) lose the inputs that the fix takes and are routed again.
- ``u_page_manager._0568_``, the old next state, moves from the register's D to the AO21's B input and is routed again.

Source
------

The layout is rebuilt from committed files by ``make a1-gds`` on A0's saved database, whose GDS the stage checks first. It gives GDS 152bfc5b…, and a clean clone of the project rebuilt the same file (run 67).
