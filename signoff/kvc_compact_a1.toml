# Sign-off of kvc_compact_a1: revision A1 of kvc_compact, whose ring-low level is inclusive, made in
# the metal layers of the compact's routed layout
include = "signoff/kvc_compact.limits.toml"
design = "kvc_compact_a1.json"

[vars]
stage = "final"

[files]
synth = "build/kvc_compact_a1/synth/kvc.v"
def = "build/kvc_compact_a1/$stage/kvc.def"
gds = "build/kvc_compact_a1/final/kvc.gds"

# A0's routed layout, of which A1 changes wires and vias alone. The fix needs V1 to M4 (doc/plan.rst,
# Revision A1). Sign-off counts a via with both of its metals, so M1 is not held, though the M1 mask
# itself does not change (runs/compact_a1.rst).
[frozen]
start = "build/kvc_compact/final/kvc.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]

# The same margins as the compact's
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

# Faults of A1: A0's rule in A1's source, a comparison input left on its tie net, and a cell that the
# ECO stage resized. The layouts are made from A0's database by A1's ECO steps (eco/ring_low.mk).
[[fault]]
patch = "tests/faults/ring_low_exclusive.patch"
build = "make a1-src"
fails = "bench"
says = "irq_ring_low"

[[fault]]
name = "comparison_input_tied"
build = "make a1-fault-tie"
fails = "equiv:registers"
says = "ring_low_level"
needs = ["build/kvc_compact/final/kvc.odb", "build/kvc_compact/final/kvc.def", "build/kvc_compact/final/kvc.gds",
    "build/kvc_compact_a1/start/checked", "build/kvc_compact_a1/synth/kvc.v"]

[[fault]]
name = "cell_resized"
build = "make a1-fault-resized"
fails = "frozen:base_layers"
says = "spare_g26_inv"
needs = ["build/kvc_compact/final/kvc.odb", "build/kvc_compact/final/kvc.def", "build/kvc_compact/final/kvc.gds",
    "build/kvc_compact_a1/start/checked", "build/kvc_compact_a1/synth/kvc.v"]

# Views that the integrator diffs from release to release
[[rebuilt]]
committed = "views/kvc_compact_a1/kvc_*.lib"
built = "build/kvc_compact_a1/views/kvc_*.lib"

[[rebuilt]]
committed = "views/kvc_compact_a1/kvc.lef"
built = "build/kvc_compact_a1/views/kvc.lef"
