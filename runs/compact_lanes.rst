kvc_compact lane regions
========================

Release 1.4's kvc_compact leaves its lanes to the placer. The eight lanes of a channel take 931.6 um², 73% of the channel's rows, so the placer moved whole lanes below the macros and stacked the rest up the channel in no order of their read-port slices. Lane 10, which reads bits 64 to 95 of u_codebook[2], stood 32 um above its slice and lane 3 10 um above its own. The codebook read-data nets came to 12.8 um on average and 32.8 um at the longest, routed, against kvc's 7.7 and 20.3 um. The target is 10 and 25 um, routed.

The fix holds each lane in a box beside its slice during global placement, and the argmin tree in a box between the two channels' feet. The boxes and their derivation are in the plan (Eranthis-KVC plan, Lane regions). Every figure below is from ``make compact-global-route`` in the same build, on the global routes, with ``make compact-lane-figures`` for the lanes and ``make compact-route-power`` for power. "Before" is release 1.4's layout as the build was seeded (run 27's, setup +94.7 ps at global route).

How we got there
----------------

Runs 36 to 41 took six shapes through global routing, each in about a minute.

- Run 36. Slices 2 and 3 in the channel's foot, slices 0 and 1 below the macros, boxes filled to 0.68. The read data measured 13.2 um on average and 27.9 um at the longest. The slice 1 lanes measured 19 to 21 um and up to 28 um, because their pins start 11 um above the band. The tree went up to the empty channel tops above the lanes, the lane-to-tree nets grew from 5.8 to 30.4 um on average, and power rose by 0.33 mW.
- Run 37. Each lane split into a box beside its slice and a box in the band below. The placer split the lanes at random, so that some centroid registers stood in the band (read data up to 65.5 um), and placement missed setup by 270.7 ps. We stopped it there.
- Run 38. Slices 1 to 3 stacked in the half channel, each box reaching into its slice, and slice 0 under the macro's corner, filled to 0.64 and 0.62. The read data measured 11.4 and 26.8 um, but the tree again went to the channel tops, and power rose by 0.41 mW.
- Run 39. As run 38, with the argmin tree in a box of its own between the channels' feet. The read data measured 10.9 and 24.5 um, and power rose by 0.13 mW, still mostly in the clock tree.
- Run 40. As run 39, with the two lanes of a slice sharing one box across the channel. The placer put one lane of each pair low and the other high, and the read data grew to 11.7 and 27.9 um. We dropped it.
- Run 41. As run 39, with the regions removed before detailed placement. This is the layout in the table.

In runs 36, 38 and 39 the clock tree came out with 85 to 122 ps of skew (41 ps in run 37), against 18.5 ps before. All 496 clock buffers of run 39 stood outside the lane boxes, and the detailed placer's displacement rose from 12.2 to 48.9 um. The router's detailed placer keeps every cell out of a region that its group does not own, whatever the region's type. On run 39's clock-tree database a clock buffer moved into lane 2's box was put back 38 um away, with the region inclusive, exclusive or suggested alike. So the regions now end with global placement (flow/detail_place.tcl removes them), and run 39's boxes without them gave a skew of 23.3 ps. Global placement prints each region as it is made:

::

    region lanes_3: 720 cells, 116.45 um2 in 181.67 um2 of boxes {20.898 112.590 28.458 136.620}, density 0.641
    region lanes_tree: 1553 cells, 261.20 um2 in 755.36 um2 of boxes {45.738 56.430 63.774 75.870} {36.018 45.630 73.494 56.430}, density 0.346

The global placer's log lists each of the 17 regions with its utilization and the 0.70 target, and has no warning or error. The log lines are in tools/logs/compact_lanes.txt. At the end of global placement no lane cell stands outside its box. Five of the tree's 288 input registers stand 2.6 to 7.4 um outside the tree's box, all of them in the neighbouring corner boxes of the slice 0 lanes.

Before and after
----------------

==============================================  ===============================  ===============================
at global route unless noted                    before (release 1.4's layout)    lane regions
==============================================  ===============================  ===============================
lane area below the codebook row                35.6%                            36.9%
lane area beside the read-data pins             34.7%                            40.4%
lane area above the read-data pins              29.6%                            22.7%
read-data connections, mean and longest         14.4 um, 35.3 um                 10.9 um, 22.8 um
lane-to-tree nets, mean and longest             5.8 um, 45.0 um (226 nets)       34.0 um, 86.1 um (281 nets)
worst setup, lanes to tree and read data        +686.7 ps, +715.3 ps             +638.4 ps, +681.3 ps
clock tree: buffers, skew, wire                 490, 18.5 ps, 14,760 um          480, 23.3 ps, 15,656 um
hold-repair buffers, tree stage and routes      574                              236
detailed placement, largest displacement        12.2 um                          16.5 um
global-route wire                               214,107 um                       230,981 um
overflow of the first routes                    4,592 tracks on 2,987 edges      4,703 tracks on 2,890 edges
overflow after each of the two routes           1 track on 1 edge                2 tracks on 2 edges
power at TT, workload                           32.19 mW                         31.97 mW
of it clock tree, switching                     2.74 mW, 5.63 mW                 2.59 mW, 5.59 mW
energy per token-head at global route           7,754.4 pJ                       7,701.4 pJ
==============================================  ===============================  ===============================

The read-data lengths are global-route figures. On release 1.4's layout they read 1.6 um more on average and 2.5 um more at the longest than the routed nets. The lane-to-tree nets are longer because the tree's inputs no longer stand among the lanes, and those paths keep over 600 ps of slack. The slack lines of the clock tree and global route stages:

::

    before repair func_ss: setup WNS -149.0 TNS -1760.4, hold WNS 1.0 TNS 0.0        (before)
    after repair func_ss: setup WNS 34.3 TNS 0.0, hold WNS 1.0 TNS 0.0
    routed func_ss: setup WNS 24.3 TNS 0.0, hold WNS -6.6 TNS -13.6
    repaired func_ss: setup WNS 94.7 TNS 0.0, hold WNS 13.5 TNS 0.0
    repaired func_ff: setup WNS 256.6 TNS 0.0, hold WNS 5.2 TNS 0.0

    before repair func_ss: setup WNS -110.8 TNS -2042.9, hold WNS -2.3 TNS -2.3      (lane regions)
    after repair func_ss: setup WNS 41.7 TNS 0.0, hold WNS -1.8 TNS -3.1
    routed func_ss: setup WNS 39.1 TNS 0.0, hold WNS -6.6 TNS -7.8
    repaired func_ss: setup WNS 39.1 TNS 0.0, hold WNS 16.5 TNS 0.0
    repaired func_ff: setup WNS 229.6 TNS 0.0, hold WNS 5.3 TNS 0.0

Setup up to global routing is better than before, but the repair on the routes no longer lifts it. The worst path is now in the output packer, from ``u_page_manager.page_base[3]`` to ``u_output_packer.g_entry[1].page_address[39]`` (+39.1 ps), with its capture clock 65 ps earlier than its launch clock. The two gcell edges over capacity are at (55.9, 31.4) um on the west edge of u_page_table, near where release 1.4 had its one. ``make compact-check-floorplan`` passed 39 of 39. kvc placed with the changed scripts gave the same DEF at global and detailed placement as before.

What failed or went unchecked
-----------------------------

- More than half of the lane area below the codebook row, as the first plan had it, was not reached (36.9%). With whole lanes at a density of 0.70 it would put the slice 1 lanes below the macros, and run 36 measured their read data at up to 28 um.
- The layout was not routed, so the routed read-data lengths, the energy at sign-off and the drop were not measured. Release 1.4 had 34.5 pJ of margin to the energy limit at sign-off.
- Setup at global route fell from +94.7 to +39.1 ps. The path and its skew were not looked into further.
- Overflow after global routing is 2 tracks on 2 edges, where the plan asks for none and release 1.4 had 1.
- Five tree input registers left the tree's box during global placement, which the placer's log does not report.
- kvc_fast was not rebuilt. Its settings give no lane regions, so it runs kvc's commands, and kvc's placement did not change. kvc_eco starts from kvc's routed layout and is not placed again.
- The detailed placer's handling of region types was seen on one cell, one region and one database.
- The global placer's own routing estimate put the top 1% of the die at 3.98 times its target, against 0.87 before, which the global routes did not bear out. Where that estimate peaks was not looked at.
