# Eranthis-KVC fast speed grade sign-off limits, from the specification

kind = "block"
kit = "asap7"

# The fast grade's synthesis is estimated at 28,000 cells, about 10% above the base grade's
# 25,404 from faster and larger cells on the critical stages. The ceiling is twice it.
cells = 56000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static drop is judged with these macro powers, the base grade's scaled from 1.0625 to 1.25 GHz
[power]
macro_mw.fakeram_256x128 = 3.53
macro_mw.fakeram7_256x32 = 1.18

# Functional clock, 1.25 GHz at SS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.028]

# Scan shift, 100 MHz as in the base grade
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# The neighbours close at the same clock, so each edge keeps the share of the period that it has
# in the base grade: 375 of 941 ps on the west edge and 470 of 941 ps on the east edge.

# West edge, attention block stream
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.319]
output_ns = [0.0, 0.319]

# East edge, NoC write stream and interrupt
[[timing.port]]
name = ["out_*", "irq_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Other ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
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

# Energy per token-head at most 10% above the base grade's 11,093 pJ
# (46.05 mW at TT, 256 cycles of 0.941 ns)
[[goal]]
figure = "energy_per_token_head_pj"
value = "power_mw * period_ns * bench_cycles_per_token_head"
max = 12200

# Same outline as the base grade, so the fast grade drops into its place
[[goal]]
figure = "die_area_um2"
max = 25237

[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.499
max = 1.501
