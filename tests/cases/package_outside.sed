# The sign-off SDC helper sourced again, from outside the package; it defines procedures only,
# so the timing stays as it was and only the files that the session opens tell
/^set_propagated_clock /i source /opt/signoff/sdc.tcl
