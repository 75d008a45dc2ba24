# The west inputs' setup budget counts from another register than the header's, and the header
# names a source that neither the layout nor the views were made from
/-max [0-9][0-9.]* \$west_inputs$/s/-reference_pin \[get_pins {[^}]*}\]/-reference_pin [get_pins {u_reset_sync.second_stage$_DFF_P_\/CLK}]/
s/^\(# Source: .*, sha256 \)[0-9a-f]\{8\}/\100000000/
