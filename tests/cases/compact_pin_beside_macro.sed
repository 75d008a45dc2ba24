# Moves in_ready from under the codebook row's halo up beside u_codebook[0] on the west edge of kvc_compact
/^  PIN in_ready$/,/^  END in_ready$/ s/RECT  0 75\.84 0\.07 75\.872 ;/RECT  0 80.0 0.07 80.032 ;/
