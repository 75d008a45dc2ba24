kvc_compact, hold cells from the tree stage and the overflow over u_page_table
==============================================================================

Release 1.4's kvc_compact carried 584 hold-repair cells against kvc's 126, and 422 of them were inserted in the clock-tree stage (``make compact-hold-census``). Its detailed routing also started with one track of global-route overflow on M6 over u_page_table. Runs 31 to 35 found the cause of each, on release 1.4's netlist and placement, and settled the fix at global route. Every figure below is the flow's own timer on placement estimates or global routes, at SS for setup and FF for hold.

Run 31, where the tree stage's hold cells come from
---------------------------------------------------

flow/cts.tcl runs only ``repair_design`` and a setup repair (``repair_timing -setup -setup_margin 10``) after the tree, and leaves hold to global routing. Its log still showed a hold pass at the end of the setup repair: 174 ends missing hold, led by u_codebook[0]'s ce_in at -36.5 ps, and 422 buffers inserted. We loaded the tree as it stood before repair (build/kvc_compact/cts_tree) and ran the two commands again with one option changed at a time:

=====================================  ==========  ==========  ==============
setup repair after the tree            hold cells  setup WNS   hold WNS (FF)
=====================================  ==========  ==========  ==============
as in release 1.4                      422         +26.8       -36.5
skip the last-gasp moves               422         +24.3       -36.5
hold margin -1 ps, and -40 ps          422, 419    +26.8       -36.5
no cell moves, no size-down            422         +31.7       -36.5
few cells, a fixed move sequence       421, 422    +27.8       -36.5
=====================================  ==========  ==========  ==============

The setup repair itself pads every end that misses hold, whatever its options, and does it on placement estimates. Those estimates put too much delay on the wires into the macros (runs/hold_recovery.rst), so most of the 174 ends were macro inputs and scan inputs that global routing would judge otherwise. kvc has five such ends and got nine cells, which is why the base grade never showed it.

Runs 32 and 33, setup repair from global routing on
---------------------------------------------------

The fix is a compact setting, ``cts_repair_setup 0`` in flow/kvc_compact.tcl, so that kvc's tree stage stays as released. The tree stage now runs ``repair_design`` alone, and global routing repairs setup and then hold, as it did before. With the 10 ps margin (run 32) setup at global route was +36.3 ps after repair, against +94.7 ps in release 1.4, whose tree stage had already resized 6,002 cells. A later metal-only fix needs about 35 ps of setup, and sign-off must keep +50 ps, so run 33 set the compact's setup margin to 50 ps.

==========================================  ============  =========  =========
global route, after repair                  release 1.4   run 32     run 33
==========================================  ============  =========  =========
hold cells from the tree stage              422           0          0
hold cells at global route                  not counted   175        176
setup WNS (SS)                              +94.7         +36.3      +59.7
hold WNS (FF)                               +5.2          +5.2       +5.2
power at TT, workload (route power)         32.19 mW      not run    32.13 mW
overflow before and after repair, tracks    1 and 1       5 and 0    5 and 1
==========================================  ============  =========  =========

Global routing now inserts the hold cells that the tree stage did in release 1.4, but 176 instead of 422, because it pads the ends that miss on routed estimates only (``-hold_missed_only``). The ECO stage adds its own on extracted wires, and the spare flops add scan-input ends, so the total is counted on the routed layout (runs/compact_signoff.rst).

Run 34, a region for the output packer
--------------------------------------

The overflow was on one gcell edge of M6 beside u_page_table's pin column. We listed the nets whose M6 guides cross the macro below the codebook row: 226 in all, about 100 of them the output packer's own nets, then repair buffers into the packer and into u_free_ring's write data, and u_page_table's and u_free_ring's own logic on the far side of the macro. The crossings gather at the heights of the macros' pin rows, where they meet the pins' own nets. The macro has no room to move.

107.5 um² of the packer's 1,176 um² stood west of u_page_table, so run 34 put the whole packer in an inclusive region east of the macro's halo. That placed it at 48.9% of the region, but global routing ended with 138 tracks of overflow on 134 edges and 359 hold cells, and placed setup fell to -75.7 ps before repair. The packer's inputs come from the west, so moving it east only moved the crossings into fewer rows. The region was taken out.

Run 35, less capacity held back on M6
-------------------------------------

Over the table macros M6 is the only layer that runs east to west, and M2 and M4 are blocked by the macros. Global routing held back 25% of every layer for detailed routing (``route_adjustment``), which is room for pin access and vias down to the cells. Over a macro M6 has neither. The compact now holds back 10% of M6 alone (``route_layer_adjustments`` in flow/kvc_compact.tcl), and every other layer keeps 25%:

=============================  =========  =========
global route                   run 33     run 35
=============================  =========  =========
M6 capacity after reserve      281,780    367,006
first routes overflow          5,570      4,908
overflow at the end            5 tracks   none
after repair                   1 track    none
M6 usage                       26.5%      20.6%
setup WNS after repair         +59.7      +63.6
hold cells at global route     176        171
wire length (um)               272,642    272,568
=============================  =========  =========

Global routing now ends with no overflow, before and after repair. Whether detailed routing keeps M6 clean with the smaller reserve is seen only on the routed layout, which is recorded with sign-off.

Not checked here
----------------

Runs 31 to 35 stop at global route on release 1.4's netlist, without the spare cells and the lane regions of release 1.5. Hold cells of the ECO stage, routed setup and hold, and the detailed router's violations are judged on the release's own layout.
