# Sign-off of kvc_wide: kvc_compact's clock, outline, pins and revision A1's function, with the
# codebook in two 256x256 macros (doc/plan.rst, Wide-codebook derivative)
include = "signoff/kvc_wide.limits.toml"
design = "kvc_wide.json"

# A stage other than the final one is judged with -D stage=NAME and --only, as at global route
[vars]
stage = "final"

[files]
synth = "build/kvc_wide/synth/kvc.v"
def = "build/kvc_wide/$stage/kvc.def"
gds = "build/kvc_wide/final/kvc.gds"

# kvc_wide drops into kvc_compact's place at the top level: its outline, pins, pin order and ports
# are the compact's routed layout's. Everything inside the outline is new.
[frozen]
start = "build/kvc_compact/final/kvc.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "kvc_wide replaces kvc_compact in the SoC without a change at the top level"

# Margins that a metal-only fix on this layout can spend, as in kvc_compact: a spare gate and its
# wire take 35 to 60 ps of setup in a control unit (doc/design_review.rst, D1)
[[goal]]
figure = "setup_slack_ns"
min = 0.050

[[goal]]
figure = "hold_slack_ns"
min = 0.004

# Macros, simulated with the project's models, which write words as given
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

# kvc_compact's codebook macro, which kvc_wide does not place. Sign-off needs its views to read the
# frozen table's start, the compact's routed DEF.
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["constraints/kvc_wide_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kvc_wide_shift.sdc"]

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

# The wide codebook's own fault: the two macros' pairs swapped on write, so that a beat of pair 0
# writes macro 1 and a beat of pair 1 writes macro 0
[[fault]]
patch = "tests/faults/wide_pairs_swapped.patch"
build = "make wide-src"
fails = "bench"
says = "indices"

# Revision A1's fault: the other designs' exclusive ring-low comparison
[[fault]]
patch = "tests/faults/ring_low_exclusive.patch"
build = "make wide-src"
fails = "bench"
says = "irq_ring_low"

# Faults of kvc and of the readback ECO, made into the sources that kvc_wide's copy is made from
[[fault]]
patch = "tests/faults/argmin_tie_highest.patch"
build = "make wide-src"
fails = "bench"

[[fault]]
patch = "tests/faults/readback_bit_swap.patch"
build = "make wide-src"
fails = "bench"

[[fault]]
name = "scan_chain_cut"
build = "sed -i -f tests/cases/scan_chain_cut.sed build/kvc_wide/final/kvc.v"
command = "make wide-check-scan"
says = "chains do not shift"
needs = ["build/kvc_wide/final/kvc.v"]

# Views that the integrator diffs from release to release
[[rebuilt]]
committed = "views/kvc_wide/kvc_*.lib"
built = "build/kvc_wide/views/kvc_*.lib"

[[rebuilt]]
committed = "views/kvc_wide/kvc.lef"
built = "build/kvc_wide/views/kvc.lef"
