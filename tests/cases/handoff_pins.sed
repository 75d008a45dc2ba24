# Puts in_valid on M5, a layer of the south edge, and moves out_ready to the west edge at its own height
/^  PIN in_valid$/,/^  END in_valid$/ s/LAYER M[46] ;/LAYER M5 ;/
/^  PIN out_ready$/,/^  END out_ready$/ s/RECT  *[0-9.]* \([0-9.]*\) [0-9.]* \([0-9.]*\) ;/RECT  0 \1 0.07 \2 ;/
