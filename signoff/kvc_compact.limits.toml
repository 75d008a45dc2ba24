# Eranthis-KVC compact derivative sign-off limits, from the specification

kind = "block"
kit = "asap7"

# The derivative's synthesis is estimated at 25,500 cells, the base grade's with the readback
# logic of release 1.2. The ceiling is twice it.
cells = 51000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static drop is judged with these macro powers added
[power]
macro_mw.fakeram_256x128 = 3.0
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

# Energy per token-head no higher than the base grade's 11,093 pJ
# (46.05 mW at TT, 256 cycles of 0.941 ns)
[[goal]]
figure = "energy_per_token_head_pj"
value = "power_mw * period_ns * bench_cycles_per_token_head"
max = 11100

# Outline: at most 18,000 um2, about 29% below the base grade's 25,236 um2,
# with west and east edges 1.5 times the others
[[goal]]
figure = "die_area_um2"
max = 18000

[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.499
max = 1.501
