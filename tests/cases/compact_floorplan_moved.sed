# Moves in_ready up beside u_codebook[0] and u_free_ring 8 um east, within 14 um of row of the east edge
/^    - in_ready + NET in_ready /,/ ;$/ s/+ FIXED ( 35 75856 ) N ;/+ FIXED ( 35 80000 ) N ;/
s/^    - u_free_ring\.u_macro fakeram7_256x32 + FIXED ( 82890 2160 ) N ;/    - u_free_ring.u_macro fakeram7_256x32 + FIXED ( 90890 2160 ) N ;/
