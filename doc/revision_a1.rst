Revision A1 mask change
=======================

Revision A1 of kvc_compact (kvc_compact_a1, release 1.6) makes ``irq_ring_low`` high while the free ring holds at most RING_LOW pages, where revision A0 raised it only below that level (Eranthis-KVC interface, Inclusive ring-low level). It is made on A0's routed layout, release 1.5's GDS 53fc38ad…, in the metal layers alone. The fix and its reasons are in doc/plan.rst (Revision A1 of kvc_compact), and the runs that made and judged it in runs/compact_a1.rst.

Masks
-----

Six masks change, all between V1 and M4. The figures compare A0's GDS with A1's layer by layer (make a1-changed-layers, run 47).

=====  =============  ===============  ================
mask   polygons new   polygons gone    area changed
=====  =============  ===============  ================
V1     46             35               0.026 um²
M2     77             38               0.833 um²
V2     135            40               0.057 um²
M3     129            20               3.758 um²
V3     139            2                0.061 um²
M4     67             1                3.422 um²
=====  =============  ===============  ================

Every other layer of the GDS is unchanged, the base layers and M1 among them, and so are V4 to M9. A gone polygon is old wiring of a net that is routed again, the five tie nets and ``u_page_manager._0583_``. The new VIA12 pads on M1 all lie inside cell pins, so the M1 mask does not change.

Cells
-----

No cell is added, removed, moved or resized. Sixteen spare gates of five groups are rewired, and the register ``u_page_manager.ring_low_level$_DFF_P_`` takes its D from the fix.

=====  ==================================  ====================================
group  gates used                          function
=====  ==================================  ====================================
g19    XOR2, XNOR2, NAND2, NOR3, NOR2,     bits 3 and 4, the OR into the
       AO21                                register's D
g15    XOR2, XNOR2, NAND2                  bits 7 and 8
g23    XOR2, XNOR2, NAND2                  bits 5 and 6
g12    XOR2, XNOR2, NAND2                  bits 0 and 1
g13    XOR2                                bit 2
=====  ==================================  ====================================

The used gates and their groups' tie nets lose dont_touch. The other gates of these groups, the 36 other groups and all 20 spare flops stay tied and dont_touch. A1 keeps 517 spare gates and the 20 flops besides the 41 ties (make a1-spares).

Nets
----

Forty nets change, and sign-off's frozen check counts the same 40 as rerouted (run 48).

- 16 new nets between the fix's gates and into the register's D, named ``a1_*``.
- 18 nets that gain a load keep their wiring and gain a branch from the nearest segment. They are the nine RING_LOW bits (``_0811_`` to ``_0819_``) and one net of each count bit (``_0820_``, ``_2313_``, ``_0822_``, ``_0823_``, ``_2317_``, ``_2323_``, ``_0826_``, ``u_page_manager._0335_``, ``_0828_``).
- 5 tie nets (``spare_g12_tie_lo``, ``spare_g13_tie_lo``, ``spare_g15_tie_lo``, ``spare_g19_tie_lo``, ``spare_g23_tie_lo``) lose the inputs that the fix takes and are routed again.
- ``u_page_manager._0583_``, the old next state, moves from the register's D to the AO21's B input and is routed again.

Source
------

The layout is rebuilt from committed files by ``make a1-gds`` on A0's saved database, whose GDS the stage checks first. Release 1.6, commit 642e225, made it, and run 47 (runs/compact_a1.rst) and run 52 (runs/release_1_6.rst, from a clean checkout) built it with GDS 031e757d….
