Lane count from the first synthesis
===================================

The plan sets ``LANES`` after the first synthesis to the legal value that comes nearest 50,000 cells. We synthesized the full RTL at SS with the project's synthesis script, once as written (16 lanes) and once from a copy of the RTL with the package set to 8 lanes.

=====================  ==========  ==========
unit                   LANES 16    LANES 8
=====================  ==========  ==========
distance lanes         11,520      not split
output packer          5,235
value quantizer        2,056
key register           1,588
argmin tree            1,545
page manager           863
input parser           640
sequencer              585
top-level glue         1,067
total cells            25,410      19,415
registers              7,687
SLVT share             1.6%
=====================  ==========  ==========

Both values lie well below 50,000, so 16 lanes is the nearest and stays. The plan had estimated about 43,000 cells, mostly because it counted about 1,300 cells a lane where synthesis gives 720. We add no logic to reach the size. The synthesis estimate met the clock with no slack to spare at 16 lanes, by ideal clocks and before any repair.

The count is about half of the 50,000 cells in the requirements. At RTL freeze the specification took this count, about 25,400 cells, as the planned size, and set the ceiling at twice it (50,000 cells, where it had been 100,000). Sign-off's size check reads that figure as the planned count and allows 1.5 times it (75,000), so the stated ceiling of 50,000 binds first. Either is far from the design's 25,410 cells. The floorplan derives its outline from this netlist, not from the plan's estimate, which is why the die is smaller than the plan's 130 by 196 um.
