# Swaps in_data[0] and in_data[2], both on M4, on the west edge of kvc_compact
/^  PIN in_data\[0\]$/,/^  END in_data\[0\]$/ s/RECT  0 2\.112 0\.084 2\.136 ;/RECT  0 2.64 0.084 2.664 ;/
/^  PIN in_data\[2\]$/,/^  END in_data\[2\]$/ s/RECT  0 2\.64 0\.084 2\.664 ;/RECT  0 2.112 0.084 2.136 ;/
