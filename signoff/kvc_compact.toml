# Sign-off of kvc_compact: the base grade's clock and release 1.2's function in an outline of at
# most 18,000 um2
include = "signoff/kvc_compact.limits.toml"
design = "kvc_compact.json"

# A stage other than the final one is judged with -D stage=NAME and --only, as at global route
[vars]
stage = "final"

[files]
synth = "build/kvc_compact/synth/kvc.v"
def = "build/kvc_compact/$stage/kvc.def"
gds = "build/kvc_compact/final/kvc.gds"

# Margins that a metal-only fix on this layout can spend: a spare gate and its wire take 35 to
# 60 ps of setup in a control unit (doc/design_review.rst, D1)
[[goal]]
figure = "setup_slack_ns"
min = 0.050

[[goal]]
figure = "hold_slack_ns"
min = 0.004

# Macros, simulated with the project's models, which write words as given
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["constraints/kvc_compact_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kvc_compact_shift.sdc"]

# Reset. Sign-off searches no crossings in shift, where rst_n is held high, so it has no entry there.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
stages = 2
reason = "rst_n comes from outside the block and is sampled by the two flops of kvc_reset_sync"

# Tag bit 11 is ignored in both kinds of beat
[[allow]]
what = "unread_input"
names = ["in_tag[11]"]
reason = "the interface leaves bit 11 of in_tag unused in token-head and configuration beats"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched by the layout flow, and scan_en is 0 in functional operation"

# Faults of kvc and of the readback ECO. The design's sources are the patched copy of kvc's, so each
# fault is made into that copy again before the bench runs.
[[fault]]
patch = "tests/faults/argmin_tie_highest.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/running_min_tie_highest.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/value_round_half_away.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/drain_ignores_output.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/reset_entry_in_ready.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/reset_entry_out_valid.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/readback_bit_swap.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
name = "scan_chain_cut"
build = "sed -i -f tests/cases/scan_chain_cut.sed build/kvc_compact/final/kvc.v"
command = "make compact-check-scan"
says = "chains do not shift"
needs = ["build/kvc_compact/final/kvc.v"]

# Views that the integrator diffs from release to release
[[rebuilt]]
committed = "views/kvc_compact/kvc_*.lib"
built = "build/kvc_compact/views/kvc_*.lib"

[[rebuilt]]
committed = "views/kvc_compact/kvc.lef"
built = "build/kvc_compact/views/kvc.lef"
