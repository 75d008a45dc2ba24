kvc_wide sign-off and hand-off
==============================

The layout of run 56's settings was rebuilt in build/kvc_wide from commit 04ca731 with ``make wide-gds`` (GDS cca47858…), and its views were committed (156f7cd, restamped later with the last commit of their sources). The run record of its floorplan is runs/wide_floorplan.rst.

.. image:: ../doc/kvc_wide_layout.png
   :alt: routed kvc_wide, the two codebook macros in the north corners and the lanes in the channel between them
   :width: 240

Run 57, sign-off with --record
------------------------------

``make wide-signoff SIGNOFF_FLAGS=--record`` (39 minutes) gave SIGNOFF PASS with 31 checks passed, antenna, levels and record not applicable, and the project's own checks 4 of 4 (scan shift, the four-state reset check on RTL and netlist, and the figures). Only kvc_wide's 20 rows were added to runs/signoff.csv.

::

    PASS  frozen       4 of 4 items passed
    PASS  faults       5 of 5 items passed
    PASS  goals        8 of 8 items passed
    SIGNOFF PASS kvc_wide: 31 passed; not applicable: antenna, levels, record

The worst paths of the block:

::

    SS setup  g_lane[4].u_lane.magnitude[25]$_DFF_P_ -> g_lane[4].u_lane.square[63]$_DFF_P_      0.0824 slack (MET)
    FF hold   spare_g33_flop -> u_output_packer.g_entry[1].g_value[3].codes[103]$_DFF_P_        0.0061 slack (MET)

The lanes' square stage binds, as in the other designs. The macro clock change of run 56 cost the writes into the macros their 30 ps, and they are not among the five worst setup paths.

=================================  ======================  ======================  ========================
figure                             kvc_wide, run 57        kvc_compact, run 43     target
=================================  ======================  ======================  ========================
setup at SS, hold at FF            +82.4 ps, +6.1 ps       +109.9 ps, +6.9 ps      +50 ps, +4.0 ps
power at TT, the workload          45.93 mW                45.93 mW
of it the macros                   32.03 mW                not recorded apart
energy a token-head at TT          11,064.5 pJ             11,063.6 pJ             at most 11,100 pJ
static drop, VDD and VSS           1.23%, 1.04%            1.41% (worst rail)      at most 3%
routed wire                        223,940 um              232,914 um
routed cells, synthesis            28,613, 25,374          28,521, 25,382          at most 52,000
hold-repair cells                  185, none by the tree   191                     at most 250
SLVT share                         6.8%                    6.1%                    at most 35%
=================================  ======================  ======================  ========================

The macros' 32.03 mW are the two codebook macros at 12 mW each and the two table macros at their views' power and 1 mW added, so the logic, clock and wires take 13.90 mW. The worst drop lies on u_codebook[1] at (90.7, 119.9) um.

The lane figures of the routed layout (``make wide-lane-figures``) and of the project's figure check:

::

    read-data connections 512 (0 through buffers), detailed_route length mean 4.3 um, longest 7.3 um
    lane-to-tree nets 250, detailed_route length mean 16.1 um, longest 37.0 um
    lane to tree worst setup slack at SS    695.6 ps
    longest lane to tree net                42.2 um (g_lane[5].u_lane._0005_)

The figure check counts every net from a lane cell to a tree cell (616), and the lane figures only the nets from a lane's output registers (250), so the two longest nets differ. Both lie under the plan's 60 um and the compact's 82.3 um.

The pin edges on the global routes of this layout (``make wide-congestion-map``, doc/kvc_wide_congestion.png; no overflow, the router's tightest area at 98%):

==================  ======  =====  =====  ==========  ==============  ===========
pin edge, layer     mean    max    >100%  wire mean   wire max        wire >100%
==================  ======  =====  =====  ==========  ==============  ===========
west, M3            62.8%   142%   197    54.5%       125%            12
west, M4            44.0%   111%   1      40.9%       89%             0
west, M5            50.7%   121%   14     47.7%       111%            4
west, M7            52.4%   119%   9      52.4%       119%            9
east, M3            17.5%   100%   0      13.6%       75%             0
east, M4            33.5%   100%   0      32.2%       78%             0
==================  ======  =====  =====  ==========  ==============  ===========

.. image:: ../doc/kvc_wide_congestion.png
   :alt: gcell usage of kvc_wide's global routes, the worst layer of each gcell, with a hot column along the west pin edge
   :width: 240

Detailed routing ended with 0 violations, and sign-off's routing check passed.

Run 58, DRC draws, views and package
------------------------------------

Sign-off's DRC draws 38 of the die's 187 windows of 10 um a run. Two more draws of the same GDS (``signoff run signoff/kvc_wide.toml --only drc --seed 2`` and ``--seed 3``, each with its own --out) passed with no marker beyond the rules that stock blocks break too. ``scripts/drc_windows.py`` over the three draws:

::

    build/kvc_wide/signoff/kvc/drc: 38 windows
    build/signoff/wide_drc_seed2/drc: 38 windows
    build/signoff/wide_drc_seed3/drc: 38 windows
    together: 69 windows
    needed: 36 windows, 15 drawn, 21 not drawn

The 36 needed windows are those at the two pin edges (columns 3, 4, 6 and 7, rows 7 to 15). 15 of them were drawn, among them the lower read-data windows of both edges, (3, 7), (4, 8), (6, 7) and (7, 7). The other 21 and the other 118 windows of the die were not checked.

``make wide-handoff`` built the package in build/kvc_wide/handoff/kvc/. Its arrival check passed 24 of 24, with the compact's die, and the package timing check passed with 0 faults. ``make wide-handoff-bad`` failed as it must in all four cases, once its expected failures named line 50 of kvc_wide's SDC (commit 0d70c5a). The package's first run had failed for want of kvc_wide's rows in runs/signoff.csv, and its GDS check did not know the 256x256 macro, which the kit has no layout for (commit 04ca731). ``make compare-pins`` found the 610 pins of kvc_wide's LEF equal to the compact's, and the die the same size.

Run 59, the six GDS from a clean clone
--------------------------------------

A clean clone of e25b074 in a folder of its own ran ``make gds``, ``eco-gds``, ``fast-gds``, ``compact-gds``, ``a1-gds`` and ``wide-gds`` (each stage's make twice, since the GDS rule did not see the routed DEF change on the first call). Every earlier design's GDS came out as released, and kvc_wide's as run 57's:

::

    10f914eacacf273b...  kvc             ad1929ba03fe596e...  kvc_eco
    1226b903b9567fcd...  kvc_fast        53fc38adb76473d1...  kvc_compact
    031e757df915bb2b...  kvc_compact_a1  cca47858def713cd...  kvc_wide

This is not the release run, which signs every design off from a clean checkout with the release bars. Only the views' first lines and the CI suite changed after e25b074.

What was not done: the floorplan check of the compact (scripts/check_floorplan.tcl) expects four codebook macros and was not run on kvc_wide. ``make wide-check-spares-routed`` fails (doc/weaknesses.rst, Release 1.7). The release run of 1.7 has not been made.
