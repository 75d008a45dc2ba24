# A measurement of each stage's slack, which may miss setup by design, so the run ends on the
# timing check alone
check_run {timed}
