Known weaknesses
================

Eranthis-KVC is released as four blocks, kvc (release 1.1.1), kvc_eco (release 1.2), kvc_fast (release 1.3) and kvc_compact (release 1.4), and none of the weaknesses below fails a check. They hold for kvc and kvc_eco unless another design is named, and doc/release_notes.rst gives each in full in the release that left it.

Release 1.1.1
-------------

These hold for kvc and for kvc_eco, which is kvc's routed layout with the readback ECO.

- Hold at FF has +4.2 ps at sign-off (release 1.0 had +8.1 ps), and on the worst end the flow's timing and sign-off's differ by 1 ps, so the margin is small.
- Hold on global routes is repaired in a session that reads the slow and fast libraries, whose fast delays of some cells (FAx1) are off by up to 5 ps. The ECO after routing repairs what is left.
- The macros' own clock buffers are hung by placement estimates to arrive 30 ps (SS) before the registers' mean. Routed, the macros arrive 16 to 67 ps before it.
- The clear of review case S3 that overtakes an earlier token-head could not be planted as one slip, so the listed fault lets a register write overtake instead.
- DRC is judged on 52 of the die's 260 windows. Power and IR drop rest on typical-only macro views and are estimates.
- The design has about half the 50,000 cells of the requirements, and no logic was added to reach a size.
- The package names one reference register picked with SS and FF loaded together, so its output slacks differ from sign-off's one-corner timing by -24.3 to +6.5 ps (setup) and -12.4 to +4.0 ps (hold) (runs 16 and 18, not judged).
- Output budgets take clock reconvergence credit (11.17 ps at SS, 6.49 ps at FF) that a top's registers do not share (doc/integration.rst, Port budgets).
- On sign-off's own parasitics the package's budgets lie up to 0.16 ps (setup) and 0.18 ps (hold) from the source constraints' (runs 15, 16 and 18).
- The budget check from the timing views' arcs is a bound, with about 1 ps less margin on inputs and 44.5 ps less on outputs (doc/integration.rst, Port budgets).
- The paging protocol models were checked for stuck and stutter states, not for liveness, and not at the full 8-beat size.

Release 1.2
-----------

These hold for kvc_eco alone.

- In release 1.2's ECO the scope check misses one of a bit's two registers left off the list, which the register proof catches.
- Sign-off drew no mutant in the readback lines, the router rewired 13 nets whose pins did not change (two leaf clock nets), and kvc_eco's package names another reference register.

Release 1.3
-----------

- kvc_fast has +3.0 ps of hold at FF at sign-off, on a codebook macro's write data, whose hold is an estimate from a typical-only view (run 23).
- kvc's and kvc_eco's layouts keep a scan_en buffer tree that global placement built and the chain stitch left without loads. It breaks no limit there, and the layout is frozen. kvc_fast keeps scan_en unbuffered through global placement, which removed that tree.
- The package's arrival check takes each mode's period and the port budgets from the grade's source constraints, so it no longer holds them against the plan's figures on its own.

Release 1.4
-----------

These hold for kvc_compact alone (runs/compact_grade.rst).

- Its energy is 11,065.5 pJ a token-head against a limit of 11,100 pJ, 0.3% under it, and rests on typical-only macro views. The margin came from smaller clock buffers, which took the tree from 3.16 to 2.74 mW at global route.
- It has 584 hold-repair cells (SI 84, D 80, SRAM 101, other 319) against kvc's 126, inside the limit of 1,190. ``make compact-hold-census`` puts 422 of them in the clock-tree stage, where the setup repair (18 ends, worst -25.7 ps on placement estimates) also repaired hold on those estimates, at 174 ends led by a codebook macro's ce_in at -36.5 ps; kvc's stage added 9. The flow defers hold repair to global routing because placement estimates misjudge macro hold (runs/hold_recovery.rst), and the compact's setup repair there undoes that. It was not changed in this release.
- The lanes do not fit the 19.156 um channels at the placement density, and the placer moves whole lanes below the macros and stacks the rest up the channels. The read-data nets average 12.8 um against kvc's 7.7 um, which costs switching power. A placement region that keeps the lanes at the channels' foot was not tried.
- Detailed routing started with one track of overflow on one gcell edge over u_page_table, where only M6 carries east-west wires, against the plan's rule of none. The router finished with no violation.
- The placement report's drop estimate, scaled by kvc's ratio to sign-off, does not carry between layouts (kvc_fast's sign-off drop was 1.6 times its prediction), so the compact's grid was judged by sign-off's drop check on its routed layout (1.46%).
- Its placement had 1.9% SLVT cells against kvc's 4.4% and missed setup by 13.4 ps before the clock tree; repair after the tree closed it.
- LVT (36.7%) and SLVT (5.7%) cells stand where synthesis and repair put them. Power recovery by slack on the global routes resized no cell (run 26), and no other swap to RVT on paths with slack was tried.
