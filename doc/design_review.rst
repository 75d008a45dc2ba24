Design review
=============

The architecture was reviewed against the requirements before any design work, by working concrete cases through it: area and pins against the floorplan, timing budgets across the ports and corners, the clock and power plans, and the design's own hazards. A second reading of the plan added cases S1 to S5, and the specification work added A1 to A4. Each row gives the failing case, its severity, the fix now in the specification (doc/interface.rst, doc/plan.rst) and the test or run that covers it. Bench runs are named by their ``+test`` argument.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With in_valid held high, beat 0 of the next token-head entered a skid buffer at cycle 8 and waited for the pass, so its first output came about 514 cycles after its transfer, against 270.
     - serious
     - The transfer of beat 0 is the admission. in_ready stays low after the eighth beat until the running pass is one cycle from its last read and a result entry is free.
     - workload (largest latency over the stream)
   * - R2
     - The page-table read, ring pop and write-back came before admission, moving the first output of an idle block to cycle 269 to 273.
     - serious
     - The page is decided after the eighth beat, beside the pass, and the result entry waits for it.
     - isolated
   * - R3
     - The platform's macro models OR each write into the stored word, so a fill count of 2 written over 1 reads 3 and a second codebook merges with the first.
     - serious
     - The project's own models of fakeram_256x128 and fakeram7_256x32 write the word as given.
     - codebook, pages, clear
   * - R4
     - Beat 0, beat 1, a codebook beat, then beats 2 to 7: the pass waits for key beat 2 behind the load, and the load waits for the pass.
     - serious
     - A beat that does not continue the open token-head ends it as malformed, and the beat is then handled on its own.
     - malformed
   * - R5
     - A gated configuration bank never sees the synchronous reset, and a lane gate that follows the pass state freezes the last groups of a pass.
     - serious
     - Each gate's enable is its load enable or the reset, valid bits are never gated, and the lane gate is open while any valid bit is set in the lanes, tree or running minimum.
     - isolated, four-state reset check
   * - R6
     - An out_ready that feeds one register sends a beat twice or loses it when out_ready changes, and a full skid stage loads about 600 flip-flops from out_ready.
     - serious
     - out_ready drives only a few clock-gate enables and the handshake register of a two-register output stage.
     - backpressure, the out_ready path in the placed timing report
   * - R7
     - With an asynchronous reset into a two-cycle release, beats transferred in the cycles before the reset acted and were then lost.
     - moderate
     - Replaced by S4: the reset is synchronized on assertion too, and in_ready and out_valid fall at the edge at which the logic enters reset.
     - reset
   * - R8
     - At 8 lanes both halves of group 0 carried group number 0, so the running minimum reloaded on the second half.
     - moderate
     - Every stage carries first-of-subvector and half bits, and the index is 16g + 8h + l.
     - extremes at LANES = 8 (scripts/run_lanes8.sh)
   * - R9
     - A page-table clear lost the open pages of every layer-head.
     - moderate
     - A clear sends a PAGE_CLEARED notification with the fill count of each open page. A reset loses open pages, and the host rebuilds its view.
     - clear
   * - R10
     - Two argmin levels in one stage take about 890 ps of 941 with RVT cells.
     - moderate
     - Cheap compare levels, with faster cells where synthesis needs them.
     - the tree's stages in the placed timing report
   * - R11
     - Eight lanes do not fit in the channel beside a macro pair's read-data pins.
     - minor
     - The lanes fill the lower channel and the band south of the macro row, with the tree in that band.
     - placement picture, lane-to-tree net lengths
   * - R12
     - Table macros stacked in the south-east corner cover the east edge that the east pins need.
     - minor
     - The table macros stand along the south edge, off the east edge.
     - floorplan check (pin sides against macro positions)
   * - R13
     - With the output register counted, the first beat transferred at cycle 270, on the bound.
     - minor
     - The recount gives 268, and a new pass reads right after the old pass's last read.
     - workload (latency figure)
   * - S1
     - Beats 0 to 6 at cycles 0 to 6 and beat 7 at 400. The entry counted as complete when index 31 arrived, so it left at 267 with a stale address and old codes.
     - serious
     - An entry is complete only when index 31, all four value beats and the page result have arrived.
     - gaps
   * - S2
     - A token-head cut short while its predecessor's pass drained either cleared the predecessor's stages or left its own results to land in a successor's entry.
     - serious
     - Every stage carries the entry number, and a cut removes only the stages of that entry. An entry is reused at least two cycles after its notification leaves.
     - malformed
   * - S3
     - A clear that followed a token-head's eighth beat published its page with the new fill count before the token-head's beats were written.
     - serious
     - Clears, status requests and register writes wait until every earlier token-head has left the output, and later beats wait for the clear.
     - clear, mixed
   * - S4
     - With an asynchronous clear, in_ready and out_valid fell at an arbitrary time within the neighbours' cycle.
     - moderate
     - Assertion and release of the reset are both synchronous, through two plain flip-flops, so the ports change only after a clock edge.
     - reset, mixed
   * - S5
     - Dropped and malformed token-heads were counted in registers that nothing could read.
     - moderate
     - DROP and MALFORMED notifications take the place of the token-head's beats, and a status request writes the counters.
     - pages, isolated, clear
   * - A1
     - A refill beat leaves the input register in the cycle after it is taken, while the ring can take one page a cycle.
     - minor
     - The refill is taken only in the cycle of its last push, so the beat stays in the input register while its pages are pushed (found by the pipeline model).
     - paging
   * - A2
     - A PAGE_BASE write between two token-heads could change the address of one whose page was already decided.
     - minor
     - Register writes wait for the same drain as a clear.
     - pages, clear
   * - A3
     - The plan left a refill into a full ring open.
     - minor
     - Surplus pages are discarded and counted by the ring overflow counter.
     - pages, paging
   * - A4
     - A codebook beat in the input register could be written while a pass still read the macros.
     - moderate
     - The beat waits until no pass issues reads.
     - codebook

Compact derivative floorplan
----------------------------

The compact derivative's floorplan (doc/plan.rst, Compact derivative) was reviewed separately, once its section was written and before its first routed layout was judged. The review was given the requirements, the base floorplan and the compact section, with the compact's first placement (run 25), and worked concrete cases through it: channel widths against the lanes' cell area, the pin pitch on the west and east edges, the tap rows beside every macro, the lane-to-tree and read-data wires at the new distances, and the drop. Rows C1 to C8 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The plan had the lanes' later stages spill out of the 19.156 um channels. The placement spills whole lanes instead (36% of the lane area below the macros' foot), and stacks the others up the channel, 30% of the lane area above the read-data pins against 15% in kvc.
     - weakness
     - The plan gives the measured split. A placement region that keeps the lanes at the channels' foot was not tried and is listed as a weakness.
     - run 25 placement, measured on its DEF
   * - C2
     - The plan counted 14 west and 15 east pins that kvc's rule would place beside u_codebook[0] and u_codebook[3]. Beside the macros or their halos there would be 21 and 23.
     - minor
     - The plan quotes both counts. The compact's spans end at 76.0 um, under the halo, and its highest pins end at 75.872 and 75.912 um. On one layer the pins stand 0.45 to 0.58 um apart, 7 to 12 tracks.
     - compact-check-floorplan, compact-check-floorplan-damaged, pin-order, pin-order-bad
   * - C3
     - Tap rows beside every macro: the lane channels keep row pieces of 15.12 um, the table channel 14.04 um, and the gap east of u_free_ring 14.094 um, each with a tap at both ends, at most 15 um apart. The floorplan check measures the widths, not the taps themselves.
     - none
     - None needed. The taps are judged by sign-off's tap rule on the placed layout.
     - make compact-early, in CI, and the whole sign-off
   * - C4
     - The plan said the lane-to-tree wires get shorter or stay the same in the smaller outline. Routed, the longest is 42.5 um against kvc's 40.5 um, and the read-data nets average 12.8 um against 7.7 um, since the narrower channels push the lanes up and away from the tree.
     - moderate
     - The plan's reason for 65.2% now rests on the measured slack (over 700 ps on both kinds of path) and gives the longer read-data wires and their cost in switching power.
     - run 27 (routed), the figure check of the whole sign-off (lane-to-tree slack and longest net)
   * - C5
     - The drop at placement was to be the placement report's estimate scaled by kvc's ratio to sign-off. That gave 2.03% and 2.21%, but the same method gave kvc_fast 1.37% where it measured 2.20%, and kvc_fast's ratios give the compact 3.26% and 3.50%. The grid has 10 M9 straps where kvc has 12.
     - serious
     - The go for the grid was taken from sign-off's drop check on the compact's first routed layout at the workload's power, 1.46% on the worst rail, instead of a calibrated estimate. A finer M5 and M6 pitch stays in hand.
     - run 27, and the drop check of every whole sign-off
   * - C6
     - The specification's 46% starting utilization cannot be kept in an outline under 18,000 um², which holds this netlist at 65.2%, and the plan first argued the change from the shorter wires of C4.
     - moderate
     - The 46% stays the base grade's. The derivative's own limits fix its outline, and its plan takes 65.2% with the measured slack as its reason.
     - compact-check-floorplan (65.2% within 0.5 points)
   * - C7
     - Small errors in the section and settings: a die area of 17,989.1 um² (it is 17,989.3 um²), cells filling "about 58%" of the free rows (50.2%), a run record that did not exist yet, and supply rings that the grid does not have.
     - minor
     - Corrected.
     - reading
   * - C8
     - The compact's first placement missed setup by 13.4 ps in a lane's sum-of-four adder, where kvc's placement met with +11.4 ps. The compact's netlist has fewer SLVT cells (1.9% against 4.4% at placement).
     - minor
     - Within 5% of the period, so detailed placement went ahead. Setup repair after the clock tree and on the global routes closed it, and sign-off timing judges the routed layout.
     - run 27 (+97.5 ps at SS after routing), the whole sign-off

Spare cells and lane regions of the compact
-------------------------------------------

Release 1.5 gave kvc_compact spare cells, placement regions for its lanes, and setup repair from global routing on, which change its floorplan. A fresh review was given the requirements, the Compact derivative section of doc/plan.rst with its Spare cells and Lane regions subsections, and the compact's first placement with all three (run 42, 42 groups and 609 spare cells), with its global-route figures and the routed layout of the same build. It timed the placed layout at SS with the nearest spare wired into real paths, and measured power at TT. Rows D1 to D8 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A spare's cost at the worst setup ends. The routed worst ends are the lanes' sum-of-four adders (+86.9 and +89.8 ps), which end in an FAx1 that slows by about 3.9 ps per um of wire, against the plan's 0.5 ps/um behind a BUFx2. A spare gate wired in there cost 106 to 162 ps, an inverter 64 ps. In the control units an AND2 cost 44 ps behind the packer's page address and 61 ps on the skid gate's enable. The sign-off configuration's comment gave 35 ps.
     - serious
     - The plan gives the cost by driver and says that a fix in the lanes' arithmetic is a placement change, not a metal fix. The lanes and the argmin tree get a longer reach (28 um) and no flops, and the control units keep 14 um. The comments of the setup goal and margin give 35 to 60 ps. A script that wires the nearest spare into the worst ends at global route was not written.
     - the review's timing of run 42's placement; sign-off's setup goal (+50 ps)
   * - D2
     - The mix fits a bit select or a qualifying term in the packer (one group a bit) and a registered 4-bit off-by-one in the page manager (13 gates and a flop over two groups). But flops went in the even-numbered groups, numbered south to north, so 13 to 24% of the control units' cells stood over 20 um from a spare flop, up to 29.7 um in the packer and 40.4 um in the lanes.
     - moderate
     - Flop groups are chosen by place. flow/spare_cells.tcl gives a flop to the group nearest the cell outside the lanes and tree that is farthest from any flop, until every such cell is within 30 um. The check holds 32 um on the placed and routed layouts.
     - compact-check-spares (placed, in CI) and compact-check-spares-routed
   * - D3
     - The 21 spare flops through the flow: each has CLK on a leaf of the tree, SE on the enable tree, SI and QN on one of the 16 chains (481 or 482 flops), and D alone on its tie net. The restitch by leaf broke no chain, and a hold buffer on one spare's SI is followed by the check. Equivalence of the routed netlist with the RTL passed.
     - none
     - The integration notes say that the chains hold spare flops that always capture 0. The scan shift and four-state checks ran on the routed netlist with spares in every whole sign-off of this release.
     - compact-signoff's checks (check-scan, check-reset-netlist), compact-equiv on the routed netlist
   * - D4
     - The lane boxes hold their lanes at 0.63 to 0.68 with taps and other cells, under 0.70, and the tree sits between the channels' feet. But the lane-to-tree nets now average 33.3 um and reach 84.9 um on global routes (5.8 and 45.0 before), with +638 ps of slack, and the Outline section still gives over 700 ps and 42.2 um. The emptied channel tops hold packer and sequencer cells, which were not timed.
     - minor
     - The Outline section gives the routed lane-to-tree slack and longest net of the release's layout. The figure check records both.
     - the figure check of the whole sign-off (lane-to-tree slack and longest net)
   * - D5
     - The hold-repair reasoning holds. The routed layout had no hold cell from the tree stage, 152 from global routing and 17 from the ECO stage, 169 in all. But the cap of 250 was enforced nowhere (the figure check allowed 1,190), and the flow ended at +5.1 ps at FF, which release 1.4 saw become +4.28 ps at sign-off.
     - minor
     - The figure check holds the compact to 250 hold-repair cells (CHECK_MAX_HOLD_CELLS). Sign-off of run 42 then read +2.07 ps of hold, under the goal, so the compact's ECO hold margin is 8 ps.
     - sign-off's hold goal (+4.0 ps), the figure check's hold-cell row, make compact-hold-census
   * - D6
     - Each spare flop draws 1.22 µW at TT, but the four among the east lanes had a leaf buffer of their own drawing 8.3 µW, so the spares cost about 11 pJ a token-head. The block's power at global route (32.22 mW) was back at release 1.4's (32.19 mW), about 11,073 pJ if it carried to sign-off, 27 pJ under the limit. The 609 cells were 2.1% of the routed cells, above the aim of about 1.5%.
     - moderate
     - No flop stands among the lanes since D2, and the lanes' groups have a longer reach. The group count stayed at 41, because the control units' 14 um reach sets it, and the plan gives the share as measured. Sign-off's energy goal judges the power.
     - sign-off's energy goal with --record
   * - D7
     - The plan's Spare cells section gave 41 groups and 595 cells from an earlier placement, where run 42 had 42 and 609, and no group served the page manager or the parser first, although all their cells were within 12.8 um of one.
     - minor
     - The section gives the release's figures from the step's group list.
     - reading, against build/kvc_compact/global_place/spares.txt
   * - D8
     - Global routing was read as ending with 2 tracks of overflow on 2 gcell edges. Those lines came from congestion reports of an earlier run: the router writes them only where a route overflows, and run 42's global route ended with none (its final congestion table shows 0 on every layer).
     - minor
     - The global-route stage deletes the old reports before it routes.
     - the global-route log of each run (final congestion table)

Revision A1 of the compact
--------------------------

Release 1.6 makes revision A1 of kvc_compact in the metal layers alone. A fresh review was given the requirements, the Revision A1 section of doc/plan.rst, the interface change (Pages and the free ring, Inclusive ring-low level), the three faults and the map of A0's spare cells, and was started before the ECO stage first ran. It worked from A0's routed netlist and DEF and from the placement estimates of make a1-estimate. The stage ran while it worked, and it read the stage's first outputs as well (run 47). Rows E1 to E9 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The 16 gates evaluated on A0's cone for every reset, count and RING_LOW (2 × 512 × 512 cases), with each QN, inverter and the register's D read from the netlist's cells and the slow library. The old next state is reset | (count < RING_LOW) and the new one reset | (count ≤ RING_LOW), with no mismatch, and RING_LOW 0, 16, 255, 256, 257 and 511 match the interface's table.
     - none
     - none
     - equivalence of A1's routed netlist with A1's RTL, at sign-off and make a1-equiv (run 48)
   * - E2
     - The reset cycle. In reset the old next state is 1, so the AO21 holds the line high even with unknown values on its other inputs, and after reset count 0 against 16 raises it under either rule.
     - none
     - none
     - the four-state reset check on A1's routed netlist (run 48)
   * - E3
     - A RING_LOW write in the cycle of a push or a pop cannot happen, since a register write is taken only in the idle state. A write reaches the line one cycle later, as a push or a pop does, but the interface gave that delay for a push or a pop alone.
     - minor
     - Pages and the free ring and Inclusive ring-low level give the one-cycle delay for a RING_LOW write too, and say why it never meets a push or a pop.
     - reading of the page manager's request decode
   * - E4
     - The plan's slack table gave the largest count-bit loss as 43.9 ps on _2323_, where the estimate shows 50.2 ps on _0822_ (239.2 to 189.0 ps) and 45.2 ps on _0828_. It gave 59.8 ps as the hold of the old next state, which is the worst fix path, where the old next state keeps 68.4 ps. It did not say why the whole block reads −121.6 ps of hold on the estimates.
     - minor
     - The plan gives the three losses, the hold of each path, and the reason for the block's figure on estimates.
     - make a1-estimate, and sign-off's slack check on the routed layout (run 48)
   * - E5
     - The routed group outputs measure 20.8 to 27.1 um with 4.0 to 5.5 fF of wire and one input each, so none needs a spare BUFx4f. The weakest loaded driver, RING_LOW bit 0's QN, carries 15.9 fF at a 206 ps slew at SS against the library's 320 ps. The routed register path keeps 299.0 ps of setup and 62.5 ps of hold.
     - none
     - none
     - sign-off's slack and electrical checks (run 48)
   * - E6
     - The plan said that a branch runs to the nearest pin on its net, but the route step joins the nearest wire segment on M2 to M4 and refuses cell pins. The scratch session ends with 79 markers and a warning that the layout does not close, against 0 in the stage's summary. 77 of them pair a branch with its own net, whose segment is cut for the branch's pin, and two are corner spacings at the cut ends, at (71.12, 45.29) on M4 and (88.49, 47.99) on M2.
     - risk
     - The plan describes the segment pin. The router's check runs on the spliced layout, where each branch and its net are one net again, and finds 0. The DRC draws cover every window that holds a changed shape, these two among them.
     - the finish step's router check (run 47), the DRC draws of run 50
   * - E7
     - Fault 1 works only if its entry rebuilds A1's source copy, since A1's RTL is a build product.
     - none
     - The entry builds with make a1-src.
     - sign-off's fault list (run 48)
   * - E8
     - Fault 2 copied only the DEF into the final folder, so LVS would have compared the clean GDS with the faulty netlist and failed as well. Fault 3 moved spare_g19_nor2 by one site before the routes, so its three nets followed it, it overlapped spare_g19_nor3, and its output landed on the NOR3's C input, which failed routing and placement too.
     - serious
     - Both faults make their GDS from their own DEF. Fault 3 now gives spare_g26_inv, an unused spare of an untouched group, the INVxp67 of the same outline and pins, with its wires left as they were.
     - make a1-fault-tie and a1-fault-resized with sign-off's logic, layout and LVS checks (run 49)
   * - E9
     - The project's spare check holds every spare dont_touch and tied, so it would fail on A1, and nothing counted the spares that A1 uses and leaves.
     - minor
     - make a1-spares lists the used and left spares of each group and fails on a gate that is neither, as make a1-spares-bad shows with one input of the fix left on its tie net.
     - make a1-spares and a1-spares-bad (run 47)

Wide-codebook derivative
------------------------

Release 1.7 adds kvc_wide, the compact with its codebook in two 256x256 macros. A fresh review was given the requirements, the Wide-codebook derivative section of doc/plan.rst as first committed and the interface's Codebook section, before kvc_wide's first layout was judged. It worked the cases below through the documents and the patched RTL, ran the bench with the pairs-swapped fault and with a wrong lane tap at 16 and 8 lanes, and read a trial placement and global route of the first arrangement, whose figures are a trial only. Rows W1 to W15 are its findings, after five that the release's order already answered.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - The kit's views give a 256x256 macro 3.0 mW at 941 ps, the same as a 256x128 (1.345 pJ a clock edge and 128.9 uW of leakage in both), so two wide macros at their views' power would count half the compact's codebook.
     - answered
     - The locked limits add 9 mW to each wide macro, so the codebook counts 2 × (3.0 + 9) = 24 mW, the compact's 4 × (3.0 + 3).
     - sign-off's power, energy and drop checks
   * - W2
     - The read-data target and a short lane-to-tree net pull the lanes apart, since eight lanes do not fit beside the 37 um of read pins on one edge.
     - answered
     - The plan sets the lane-to-tree bound from the boxes (60 um) and holds the read-data target by boxes for the centroid registers alone (W7).
     - make wide-lane-figures on the routed layout (runs/wide_floorplan.rst)
   * - W3
     - The pins are placed by a rule that ends the west and east spans at the codebook row's south halo.
     - answered
     - Both macros are 84.0 um high, so the row stands at y = 78.000 um as the compact's does, the halos stay 2.0 um, and the 608 signal pins of the trial floorplan equal the compact's routed DEF.
     - sign-off's frozen check (ports, pins, pin_order, outline) and make pins-committed
   * - W4
     - The shared floorplan script places four codebook macros, and the compact's lane and tree regions lie on the new macros.
     - answered
     - kvc_wide has its own floorplan and global placement scripts and settings. No file that an earlier design builds from changed in the flow.
     - the release run's GDS checksums of the five earlier designs
   * - W5
     - The bench never resets near a codebook beat, and the interface promises that a reset during a load leaves the beats not yet written as they were.
     - answered
     - kvc_wide's bench patch adds codebook beats of both pairs at address 255 behind a pass, a two-cycle reset while they wait, and token-heads whose keys tell the old centroids from the new (W9).
     - the bench's reset run, and +test=codebook_reset alone
   * - W6
     - The mapping at address 0 and 255: a pair 0 beat writes u_codebook[0], centroid c in bits 32c + 31 to 32c, read by lane c at 16 lanes and in the first slot at 8 lanes; a pair 1 beat writes u_codebook[1], read by lane c at 16 lanes and by lane c − 8 in the second slot. At address 255 pair 0 holds centroids 112 to 119 and pair 1 holds 120 to 127. Every centroid reaches the lane and slot that it reaches in the compact.
     - none
     - none
     - the bench at 16 lanes and make wide-bench-lanes8
   * - W7
     - Nothing kept a lane's 32 centroid registers in its pin box, since all of a lane's cells formed one group over both of its boxes. In the trial only 12 to 25 of the 32 stood in their own box, and the read data measured 10.5 um on average and 50.8 um at the longest, with centroid-to-lane nets of up to 69.1 um.
     - serious
     - The centroid registers of each lane are a group of their own on a box beside their slice (flow/kvc_wide_regions.tcl, in kvc_wide's own global placement stage), and the rest of the lane a group on its main box.
     - make wide-lane-figures on global routes and on the routed layout (runs/wide_floorplan.rst)
   * - W8
     - Energy had no budget. A micron of mean wire on the 512 read-data nets costs about 2.8 pJ a token-head, and the compact's margin is 36.4 pJ.
     - risk
     - The routed power is recorded beside the compact's, and sign-off's energy goal judges it.
     - sign-off's power check (runs/wide_signoff.rst)
   * - W9
     - The interface does not say which beats count as written at a reset. A beat whose write was registered at the edge that enters reset is written one edge into it, and the bench's model marks beats near a reset as unknown, so keeping the old centroids was never checked.
     - risk
     - The new case sets the model's old centroids back at address 255 and checks them. A copy in which the parser keeps its held beat through reset fails it in both rounds (index 13 expected, 112 seen). The interface's Codebook section gives the edges at which a beat counts as written. The entry-edge case stays untested.
     - the bench's reset run and +test=codebook_reset
   * - W10
     - Spare groups of the trial stood in pin boxes, beside 32 centroid registers that fill a box to 0.69.
     - minor
     - The centroid boxes are 4.05 um wide (0.63 full). The spare step still puts groups where the cells it serves are, and on kvc_wide's layout two groups stand in centroid boxes, which routing passes. Listed among the weaknesses.
     - make wide-check-spares, and the router's violations on the routed layout
   * - W11
     - A congestion map of global routes cannot see access to pins of 0.024 um under the macro's M4 obstruction, and a blockage beside the halo would cover the pin boxes.
     - minor
     - The pin edges are judged on the congestion map and again on the detailed routes, and any wider keep-out would move the boxes rather than block them.
     - make wide-congestion-map, the router's violations and sign-off's DRC draws at the pin edges
   * - W12
     - The lane-to-tree bound of 50 um did not follow from the boxes, which give 26.2 + 14.58 + 17.33 = 58.1 um.
     - minor
     - The bound is 60 um.
     - make wide-lane-figures
   * - W13
     - The write-data register is not held in the channel's top, where the plan put it. In the trial its flops spread from y = 39.7 to 149.3 um.
     - minor
     - The plan no longer places it. Its wire is part of the routed figures.
     - sign-off's slack and power checks
   * - W14
     - The bench that sign-off runs is built at 16 lanes, so a wrong tap for the second slot passes it, and only the 8-lane build fails all 12 runs.
     - minor
     - make wide-bench-lanes8 runs every bench run at LANES = 8 on a copy of kvc_wide's sources.
     - make wide-bench-lanes8
   * - W15
     - Text: the plan gave 2 mW to a table macro, said that the lane reads macro 1 in the second slot, and that the pass's last slot has a read of its own, and the lane's and the sequencer's header comments in kvc_wide's copy still spoke of four macros.
     - minor
     - The plan gives the added powers as locked, says that both macros are read in the first slot and the word kept, and the wide patch corrects the two comments.
     - reading
