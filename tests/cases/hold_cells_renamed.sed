# Gives the port and repair buffers of a routed DEF the names of hold-repair cells, which takes
# the count over its limit
s/\<\(input\|rebuffer\)\([0-9][0-9]*\)\>/hold_\1\2/g
