# The tree before its repair misses hold on purpose, so the run ends on the timing-setup check alone
check_run {timed}
