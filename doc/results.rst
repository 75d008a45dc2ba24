Eranthis-KVC results
====================

The table gives every target of the specification with each design's figures, and each column names the run that made them. Release 1.8 laid every design out again with the input parser's mend (Release 1.8: the parser's admission mend in all six designs). Runs 61, 63, 64, 68, 69 and 70 signed off kvc_fast, kvc, kvc_wide, kvc_eco, kvc_compact and kvc_compact_a1 on their new layouts with ``--record``. kvc's first sign-off of the release, run 60, failed a slew check on ``scan_en``, kvc_eco's, run 65, failed its frozen check on a cell that the ECO's repair had resized, and kvc_compact's runs 62 and 66 failed its energy limit. None of these is shown. kvc_compact_a1 is revision A1 of kvc_compact, made in the metal layers of its layout (Revision A1 mask change), so its cells, places, clock tree and scan chains are kvc_compact's. kvc_wide is the compact with its codebook in two 256x256 macros, a layout of its own in the compact's outline and pins (kvc_wide floorplan and closure, kvc_wide sign-off and hand-off).

Where a run did not measure a figure, its cell says "not recorded". A design's port budgets are met when sign-off times every port against them, and the cell gives the worst output slacks of that timing. The sign-offs of kvc and kvc_eco set no energy goal, so their energy is the run's power over the 256 cycles of a token-head at 941 ps, as sign-off computes it for the others.

The hold-repair cells rose in kvc's new layout, which kvc_eco shares, from run 21's 126 to 254 and in kvc_fast's from run 23's 108 to 361, with 85 and 51 of them at SRAM macro inputs. kvc_fast's worst hold end moved off the macros to the scan input of a parser register, while kvc's is the write data of a codebook macro. kvc_wide's fell from run 57's 185 to 133, none of them at a macro input, and its worst hold end is a lane-to-tree path. kvc_compact's fell from run 43's 191 to 174, none at a macro input now that its macros are clocked 60 ps ahead, and its worst hold end is the scan input of a sequencer register.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - kvc, run 63
     - kvc_eco, run 68
     - kvc_fast, run 61
     - kvc_compact, run 69
     - kvc_compact_a1, run 70
     - kvc_wide, run 64
   * - clock, setup at SS
     - 941 ps (kvc_fast 800 ps), uncertainty 28 ps, 5% OCV
     - +40.2 ps
     - +40.2 ps
     - +32.8 ps
     - +72.5 ps
     - +72.5 ps
     - +90.6 ps
   * - hold at FF
     - uncertainty 8 ps
     - +3.5 ps
     - +3.5 ps
     - +4.0 ps
     - +6.7 ps
     - +6.7 ps
     - +6.9 ps
   * - scan shift mode, setup and hold
     - 10 ns
     - +6,550.9 and +3.5 ps
     - +6,552.2 and +3.5 ps
     - +6,583.5 and +4.0 ps
     - +6,583.1 and +6.7 ps
     - +6,581.8 and +6.7 ps
     - +6,540.8 and +6.9 ps
   * - port budgets, delay outside the block
     - west 375 ps (kvc_fast 319 ps), east 470 ps (kvc_fast 400 ps)
     - met, outputs +188.0 ps (setup, SS) and +41.1 ps (hold, FF)
     - met, outputs +186.1 ps (setup, SS) and +41.6 ps (hold, FF)
     - met, outputs +135.7 ps (setup, SS) and +42.9 ps (hold, FF)
     - met, outputs +189.3 ps (setup, SS) and +39.1 ps (hold, FF)
     - met, outputs +190.5 ps (setup, SS) and +39.4 ps (hold, FF)
     - met, outputs +201.5 ps (setup, SS) and +40.7 ps (hold, FF)
   * - throughput, cycles a token-head
     - 4,096 / L (256 at L = 16)
     - 256
     - 256
     - 256
     - 256
     - 256
     - 256
   * - latency, first key beat to first output beat
     - at most 4,096 / L + 14 (270)
     - 268
     - 268
     - 268
     - 268
     - 268
     - 268
   * - full scan, shift checked bit by bit
     - 16 chains, with clock gating
     - 16 of 480 to 481 flops
     - 16 of 480 to 481 flops
     - 16 of 480 to 481 flops
     - 16 of 481 to 482 flops, 21 spare flops among them
     - A0's chains, 16 of 481 to 482 flops
     - 16 chains of 481 to 482 flops, 17 spare flops among them
   * - SLVT share
     - at most 35% of cells
     - 2.3% (634 of 27,708), LVT 39.3%
     - 2.3% (634 of 27,838), LVT 39.1%
     - 5.3% (1,479 of 28,080), LVT 40.2%
     - 5.4% (1,551 of 28,461), LVT 37.9%
     - A0's cells, 5.4% (1,551 of 28,461)
     - 5.8% (1,648 of 28,416), LVT 36.3%
   * - static IR drop per rail
     - at most 3%, macros 3.0 mW (codebook) and 1.0 mW (tables), kvc_fast 3.53 and 1.18 mW
     - 1.20%
     - 1.20%
     - 1.41%
     - 1.46%
     - 1.46%
     - 1.23%
   * - starting utilization
     - 46% (kvc_compact 65.2%, Eranthis-KVC plan)
     - 46.02%
     - kvc's
     - 46.03%
     - 65.24%
     - A0's
     - 65.02% (65.2% planned)
   * - outline
     - west and east edges 1.5 times north and south
     - 129.708 x 194.562 um
     - kvc's, held by the frozen check
     - 129.708 x 194.562 um
     - 109.512 x 164.268 um
     - A0's, held by the frozen check
     - the compact's, held by the frozen check
   * - routing layers
     - signals M1 to M7, power M8 and M9
     - signals M2 to M7
     - signals M2 to M7
     - signals M2 to M7
     - signals M2 to M7
     - signals M2 to M7, the fix on M2 to M4
     - signals M2 to M7
   * - cells after synthesis, routed
     - about 25,400 planned, at most 50,000
     - 25,283, 27,708
     - 25,326, 27,838
     - 25,538, 28,080
     - 25,326, 28,461 (623 spares)
     - 25,377, A0's 28,461 (16 spares used)
     - 25,289, 28,416
   * - die area and aspect
     - at most 25,237 um², height over width 1.499 to 1.501 (kvc_compact at most 18,000 um²)
     - 25,236 um², 1.5
     - 25,236 um², 1.5
     - 25,236 um², 1.5
     - 17,989 um², 1.5
     - 17,989 um², 1.5
     - 17,989 um², 1.5
   * - power at the sustained workload, TT
     - recorded
     - 46.19 mW, of it 32.03 mW in the macros
     - 46.19 mW, of it 32.03 mW in the macros
     - 54.31 mW, leakage 0.81 mW (1.5%)
     - 45.82 mW, of it 32.05 mW in the macros
     - 45.82 mW, of it 32.05 mW in the macros
     - 45.96 mW, of it 32.03 mW in the macros
   * - energy per token-head at TT
     - none, kvc_fast at most 12,200 pJ (kvc_compact at most 11,100 pJ)
     - 11,127.4 pJ
     - 11,127.8 pJ
     - 11,122.3 pJ
     - 11,038.5 pJ
     - 11,038.5 pJ
     - 11,071.3 pJ
   * - hold-repair cells
     - at most 1,190 (a quarter of release 1.0's)
     - 254
     - 254, none by the ECO
     - 361
     - 174 (at most 250)
     - 174, none by the ECO
     - 133
   * - bench coverage (lines, branches), mutants, faults
     - 90% and 90%, 85% and 70%
     - 99.8% and 98.5%, 100% (30 of 30) and 95% (19 of 20), 7 of 7
     - 99.8% and 98.5%, 100% (30 of 30) and 100% (20 of 20), 2 of 2
     - 99.8% and 98.5%, 100% (30 of 30) and 95% (19 of 20), 7 of 7
     - 99.8% and 98.5%, 100% (30 of 30) and 100% (20 of 20), 8 of 8
     - 99.8% and 98.5%, 100% (30 of 30) and 100% (20 of 20), 3 of 3
     - 99.8% and 98.5%, 100% (30 of 30) and 100% (20 of 20), 5 of 5
   * - lane-to-tree paths at SS, worst slack and longest net
     - recorded
     - +678.8 ps, 53.2 um
     - +678.9 ps, 53.2 um
     - +532.0 ps, 47.1 um
     - +620.5 ps, 96.1 um
     - +620.5 ps, 96.1 um
     - +683.8 ps, 33.4 um
   * - DRC markers beyond stock rules, LVS
     - none beyond a stock block's
     - 0 in 52 of 260 windows, clean
     - 0 in 52 of 260 windows, clean
     - 0 in 52 of 260 windows, clean
     - 0 in 38 of 187 windows, clean
     - 0 in 15 draws, 11 of the 12 changed windows among them, clean
     - 0 in 38 of 187 windows, clean
