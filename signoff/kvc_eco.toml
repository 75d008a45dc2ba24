# Sign-off of kvc with the readback ECO of release 1.2, on kvc's routed layout
include = "signoff/kvc.limits.toml"
design = "eco/design.json"

[vars]
stage = "final"

[files]
synth = "build/kvc_eco/synth/kvc.v"
def = "build/kvc_eco/$stage/kvc.def"
gds = "build/kvc_eco/final/kvc.gds"

# kvc's layout stays as it is but for the patch
[frozen]
start = "build/final/kvc.def"
keep = ["ports", "pins", "outline", "placement", "clock_tree"]
except = ["u_output_packer._06511_", "u_output_packer._06512_", "u_output_packer._06517_",
    "u_output_packer._06519_", "u_output_packer._06522_", "u_output_packer._06524_",
    "u_output_packer._06532_", "u_output_packer._06534_", "u_output_packer._06542_",
    "u_output_packer._06544_", "u_output_packer._06547_", "u_output_packer._06549_",
    "u_output_packer._06552_", "u_output_packer._06554_", "u_output_packer._06557_",
    "u_output_packer._06559_", "u_output_packer._06567_", "u_output_packer._06569_",
    "u_output_packer._06572_", "u_output_packer._06574_", "u_output_packer._06582_",
    "u_output_packer._06584_", "u_output_packer._06592_", "u_output_packer._06594_",
    "u_output_packer._06597_", "u_output_packer._06599_", "u_output_packer._06602_",
    "u_output_packer._06604_", "u_output_packer._06607_", "u_output_packer._06609_",
    "u_output_packer._06617_", "u_output_packer._06619_", "u_output_packer._06623_",
    "u_output_packer._06634_", "u_output_packer._06645_", "u_output_packer._06647_",
    "u_output_packer._06650_", "u_output_packer._06652_", "u_output_packer._06655_",
    "u_output_packer._06657_", "u_output_packer._06660_", "u_output_packer._06662_",
    "u_output_packer._06665_", "u_output_packer._06666_", "u_output_packer._06671_",
    "u_output_packer._06677_", "u_output_packer._06687_", "u_output_packer._06689_",
    "u_output_packer._06725_", "u_output_packer._06727_", "u_output_packer._06730_",
    "u_output_packer._06732_", "u_output_packer._06735_", "u_output_packer._06737_",
    "u_output_packer._06740_", "u_output_packer._06742_", "u_output_packer._06751_",
    "u_output_packer._06753_", "u_output_packer._06756_", "u_output_packer._06758_",
    "u_output_packer._06766_", "u_output_packer._06768_", "u_output_packer._06777_",
    "u_output_packer._06779_", "u_output_packer._06782_", "u_output_packer._06784_",
    "u_output_packer._06787_", "u_output_packer._06789_", "u_output_packer._06792_",
    "u_output_packer._06794_", "u_output_packer._06803_", "u_output_packer._06805_",
    "u_output_packer._06808_", "u_output_packer._06810_", "u_output_packer._06818_",
    "u_output_packer._06820_", "u_output_packer._06828_", "u_output_packer._06830_",
    "u_output_packer._06833_", "u_output_packer._06835_", "u_output_packer._06838_",
    "u_output_packer._06840_", "u_output_packer._06843_", "u_output_packer._06845_",
    "u_output_packer._06848_", "u_output_packer._06849_"]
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
# timing stays within 2 ps of kvc's sign-off (run 63: +40.205 ps setup at SS, +3.469 ps hold at FF)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.038205

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 6.548931

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.001469

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.001469
