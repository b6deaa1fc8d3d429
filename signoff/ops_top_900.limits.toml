# Chingola-OPS top level, 900 MHz grade: limits from the specification
kind = "block"
kit = "asap7"
cells = 28000                  # twice the planned 14,000 cells of top logic; the lanes are hardened

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% rail budget; each lane holds the other 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_256x256 = 5.63        # estimate: the 800 MHz figure of 5 mW scaled by 900/800

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111              # 900 MHz, the controller clock of DDR5-7200 buffer channels
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Host ingress and egress streams, and every other port, functional mode; the 800 MHz grade's
# external delays, kept in picoseconds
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
figure = "bench_block_cycles"         # FIGURE block_cycles: mean cycles between blocks at egress in the sustained workload
max = 5000

[[goal]]
figure = "bench_margin_block_cycles"  # FIGURE margin_block_cycles: cycles between blocks at egress with every block stored (M = 7)
max = 5000

[[goal]]
figure = "die_area_um2"               # the 800 MHz grade's die, 311.04 x 336.96 um, kept
min = 104500
max = 105100
