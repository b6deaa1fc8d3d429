# Chingola-OPS top level, derivative with the lanes in one row: limits from the specification
kind = "block"
kit = "asap7"
cells = 28000                  # twice the planned 14,000 cells of top logic; the lanes are hardened

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% rail budget; each lane holds the other 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_256x256 = 5.0         # estimate
fakeram7_64x256 = 2.5          # estimate: half the 256x256's figure, the same 256-bit word over a quarter of the rows

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Host ingress and egress streams, and every other port, functional mode
[[timing.port]]
name = ["in_*", "out_*"]
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan ports and every other port, shift mode at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_block_cycles"  # FIGURE block_cycles: mean cycles between blocks at egress in the sustained workload
max = 5000

[[goal]]
figure = "bench_margin_block_cycles"  # FIGURE margin_block_cycles: cycles between blocks at egress with every block stored (M = 7)
max = 5000

[[goal]]
figure = "power_mw"                   # the low-power engine's budget: 1.25 W for compression over eight engines
max = 156.0

[[goal]]
figure = "die_area_um2"               # the slot, at most 640 um wide and 192 um tall
max = 122880
