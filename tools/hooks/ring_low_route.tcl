# Only the fix's nets are routed in the scratch session. It has no timing, its held wiring is
# checked apart from the branches that join it, and the placement check reads that wiring as
# blockages over the cells, so the run ends on no check of its own: the finish step checks the
# spliced layout.
check_run -allow {GRT-0300 GRT-0301} {}
