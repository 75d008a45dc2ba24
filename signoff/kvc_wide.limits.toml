# Eranthis-KVC wide-codebook derivative sign-off limits, from the specification
#
# The derivative keeps the function, clock, ports and outline of the compact derivative and holds
# the codebook in two 256x256 macros in place of four 256x128 macros.

kind = "block"
kit = "asap7"

# The derivative's synthesis is estimated at 26,000 cells: the compact's 25,400 with its spare
# cells. The ceiling is twice it.
cells = 52000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro powers added to each instance for power and static drop. The codebook reads 512 bits a
# cycle as in the compact, whose four codebook macros count 24 mW: 3.0 mW each from the kit's views
# and the specification's 3 mW added. The kit's 256x256 views also give 3.0 mW, the same as the
# 256x128's, whatever the word width, so each 256x256 macro has 9 mW added to reach 12 mW.
[power]
macro_mw.fakeram7_256x256 = 9.0
macro_mw.fakeram7_256x32 = 1.0

# Functional clock, 1.0625 GHz at SS, as the base grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# Scan shift, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# West edge, attention block stream
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# East edge, NoC write stream and interrupt
[[timing.port]]
name = ["out_*", "irq_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Other ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput: one token-head per 4096/L cycles
[[goal]]
figure = "lane_cycles_per_token_head"
value = "bench_cycles_per_token_head * bench_lanes"
max = 4096

# Latency: at most 4096/L + 14 cycles from the first key beat to the first output beat
[[goal]]
figure = "latency_over_pass_cycles"
value = "bench_latency_cycles - 4096 / bench_lanes"
max = 14

# Energy per token-head no higher than the compact derivative's limit of 11,100 pJ
[[goal]]
figure = "energy_per_token_head_pj"
value = "power_mw * period_ns * bench_cycles_per_token_head"
max = 11100

# Outline: the compact derivative's, at most 18,000 um2, with west and east edges 1.5 times the others
[[goal]]
figure = "die_area_um2"
max = 18000

[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.499
max = 1.501
