# Sign-off of kvc with the readback ECO of release 1.2, on the routed layout of release 1.1.1
include = "signoff/kvc.limits.toml"
design = "eco/design.json"

[vars]
stage = "final"

[files]
synth = "build/kvc_eco/synth/kvc.v"
def = "build/kvc_eco/$stage/kvc.def"
gds = "build/kvc_eco/final/kvc.gds"

# The layout of release 1.1.1 stays as it is but for the patch
[frozen]
start = "build/final/kvc.def"
keep = ["ports", "pins", "outline", "placement", "clock_tree"]
except = ["u_output_packer._06651_", "u_output_packer._06652_", "u_output_packer._06681_",
    "u_output_packer._06682_", "u_output_packer._06710_", "u_output_packer._06711_",
    "u_output_packer._06740_", "u_output_packer._06741_", "u_output_packer._06800_",
    "u_output_packer._06801_", "u_output_packer._06830_", "u_output_packer._06831_",
    "u_output_packer._06888_", "u_output_packer._06889_", "u_output_packer._06918_",
    "u_output_packer._06919_", "u_output_packer._06947_", "u_output_packer._06948_",
    "u_output_packer._07006_", "u_output_packer._07007_"]
reason = "gates of the changed registers' old cones that the patch leaves dead; the ECO stage removes them and lists them in its changes.txt"

# Macros, simulated with the project's models, which write words as given
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["constraints/kvc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kvc_shift.sdc"]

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

# Faults of the ECO: a swapped readback bit must fail the testbench, and a layout in which one
# changed register keeps its old cone must fail equivalence with the patched netlist
[[fault]]
patch = "tests/faults/readback_bit_swap.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
name = "old_cone_kept"
build = "make eco-keep-cone"
fails = "equiv"
needs = ["build/final/kvc.odb", "build/kvc_eco/start/signoff/parasitics/SS.spef", "build/kvc_eco/netlist/kvc.v"]

# Views that the integrator diffs from release to release
[[rebuilt]]
committed = "views/kvc_eco/kvc_*.lib"
built = "build/kvc_eco/views/kvc_*.lib"

[[rebuilt]]
committed = "views/kvc_eco/kvc.lef"
built = "build/kvc_eco/views/kvc.lef"

# ECO bounds: nothing of the frozen layout moves, the patch and its repair stay small, and
# timing stays within 2 ps of release 1.1.1 (+45.742 ps setup at SS, +4.215 ps hold at FF)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.043742

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 6.534563

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.002215

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.002215
