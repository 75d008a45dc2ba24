# Moves scan_out[9] east by one south-edge pin pitch (2.074 um) and puts in_tag[3] on M4
/^  PIN scan_out\[9\]$/,/^  END scan_out\[9\]$/ s/RECT  48\.672 0 48\.696 0\.084 ;/RECT  50.746 0 50.77 0.084 ;/
/^  PIN in_tag\[3\]$/,/^  END in_tag\[3\]$/ s/LAYER M6 ;/LAYER M4 ;/
