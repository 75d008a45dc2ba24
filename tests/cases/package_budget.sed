# The west inputs' setup budget 10 ps larger than the source constraints give, whatever the grade's
# budget (the timer reads SDC as Tcl, so the sum is worked out as the file is read)
/-max [0-9][0-9.]* \$west_inputs$/s/-max \([0-9][0-9.]*\) /-max [expr {\1 + 10}] /
