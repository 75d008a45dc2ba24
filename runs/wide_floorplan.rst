kvc_wide floorplan and closure
==============================

Release 1.7 adds kvc_wide, the compact with its codebook in two 256x256 macros (doc/plan.rst, Wide-codebook derivative). Every run below was made from the committed files of its commit with ``make wide-route`` or ``make wide-global-route``, trials in a folder of their own (``WIDE=build/kvc_wide_tN``), on four threads. Each flow run took under five minutes to the routed layout. The figures of the lanes come from ``make wide-lane-figures`` (global routes, or ``LANES_STAGE=final LANES_ROUTES=detailed_route``), those of the pin edges from ``make wide-congestion-map``, and the hold cells from ``make wide-hold-census``.

Run 53, one channel with lane pin boxes
---------------------------------------

The first arrangement (commit 468574f) put the two macros in the north corners, facing each other across a 38.69 um channel, with each lane in two boxes of one region: a pin box of 3.672 by 4.59 um beside its slice of the read port and a main box. The plan's section was committed before this layout was judged, but a placement and a global route of the same regions had been run as a trial before the commit.

At global route the layout had no overflow after three extra rounds (the router's tightest area 119%), and setup after repair was +75.7 ps at SS and hold +5.2 ps at FF. Routed, the flow's own timing gave +77.1 and +8.1 ps, with 0 router violations. The read data missed the target:

::

    read-data connections 512 (0 through buffers), detailed_route length mean 10.4 um, longest 51.4 um
    lane-to-tree nets 288, detailed_route length mean 14.3 um, longest 35.4 um

Lanes 0 and 4 to 7 kept their registers by their pins (5.6 to 9.3 um on average), but lanes 1, 2 and 3 and their mirrors measured 12 to 23 um on average and up to 51.4 um. A register may stand anywhere between its pin and the rest of its lane at the same wire length, and where the main box stands below the macro, the placer left many of them there. A trial sign-off of this layout (``signoff run signoff/kvc_wide.toml --out build/signoff/wide_try1``, 36.5 minutes) failed only on frozen, rebuilt and record. The frozen check could not read its start, the compact's DEF, whose codebook macro kvc_wide does not name, and views and figures had not yet been committed. Its energy was 11,066.3 pJ a token-head and its drop 1.23%.

Run 54, lanes as slabs beside their slices
------------------------------------------

Each lane became one slab across its half of the channel, stacked in the order of the slices, lanes 0 and 1 as wide slabs under the macro's corner, and the tree below them. The registers spread over the 17.3 um of each slab's width, and the lanes far from their slice stood up to 12 um above or below it:

::

    read-data connections 512 (0 through buffers), detailed_route length mean 14.1 um, longest 34.7 um
    lane-to-tree nets 293, detailed_route length mean 31.4 um, longest 67.7 um

Both figures were worse than run 53's, and the arrangement was dropped.

Run 55, centroid boxes
----------------------

Run 53's boxes were kept, and each lane's 32 centroid registers were made a group of their own on a box of 4.05 by 4.59 um beside their slice (flow/kvc_wide_regions.tcl, in kvc_wide's own global placement stage, commit 2de1a7f). At global route (setup +101.7 ps, hold +5.3 ps after repair, no overflow, tightest area 107%):

::

    read-data connections 512 (0 through buffers), global_route length mean 5.4 um, longest 9.1 um
    lane-to-tree nets 269, global_route length mean 16.9 um, longest 39.3 um

The congestion map of the global routes (a fresh route of the saved stage with the flow's settings, counting every net whose guides cover a gcell) was judged at the two pin edges before the detailed route. The west edge carries the vertical traffic of the channel on M3, M5 and M7 as well as the escapes. The wire columns leave out pin and via patches.

==================  ======  =====  =====  ==========  ==============  ===========
pin edge, layer     mean    max    >100%  wire mean   wire max        wire >100%
==================  ======  =====  =====  ==========  ==============  ===========
west, M3            63.0%   150%   225    54.2%       110%            13
west, M4            44.2%   100%   0      41.0%       89%             0
west, M5            51.2%   111%   13     48.1%       111%            2
west, M7            52.1%   104%   7      52.1%       104%            7
east, M3            18.0%   125%   1      13.9%       71%             0
east, M4            33.4%   89%    0      32.1%       78%             0
==================  ======  =====  =====  ==========  ==============  ===========

With no overflow and timing met, the layout went to detailed routing, which ended with 0 violations. Routed, the read data measured 4.3 um on average and 7.3 um at the longest, and the lane-to-tree nets 15.6 and 37.1 um. Sign-off with ``--record`` on this layout (``make wide-signoff``, commit e5b95ba) gave SIGNOFF PASS, 31 checks, setup +111.8 ps and hold +5.7 ps, 45.94 mW and 11,066.7 pJ. The project's own figure check failed it on hold cells:

::

    hold-repair cells                       495            at most 250        FAIL
    hold-repair cells by kind of end        SI 135, D 34, SRAM 297, other 29

Of the 495, 268 padded the codebook's wd_in (134 of the 256 write bits, each a net to both macros), and 213 of those came from the stage that repairs on extracted wires. One register drives each write bit to both macros on short wires across the channel, while the macros were clocked 30 ps ahead of the registers' mean. The rows that run added to runs/signoff.csv were taken out again.

Run 56, macros clocked 60 ps ahead
----------------------------------

With the macros clocked 60 ps ahead of the registers' mean (``macro_clock_advance`` in flow/kvc_wide.tcl, commit 04ca731), a trial layout needed 185 hold cells and none at a macro:

::

    stage              SI     SE      D   SRAM   port  other  mixed   none   total
    cts                 0      0      0      0      0      0      0      0       0
    global_route       92      0     25      0      0      0      0      0     117
    eco                48      0     20      0      0      0      0      0      68

The flow's setup fell from +105.8 to +71.0 ps at SS, since the writes into the macros lose what their clock gains. The read data stayed at 4.3 and 7.3 um, and the longest lane-to-tree net was 37.0 um.
