# Chingola-OPS lane partition, 900 MHz grade: limits from the specification
kind = "block"
kit = "asap7"
cells = 40000                  # twice the lane's corrected estimate of 20,000 cells, as at 800 MHz

[limits]
ir_drop_pct = 1.0              # the lane's share of the 3% rail budget; the top holds the other 2%

[routing]
top_layer = "M6"               # every third M6 track is left to the top
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x64 = 1.69          # estimate: the 800 MHz figure of 1.5 mW scaled by 900/800
fakeram_256x128 = 2.82         # estimate: the 800 MHz figure of 2.5 mW scaled by 900/800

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

[[goal]]
figure = "bench_max_lane_cycles"   # FIGURE lane_cycles: the longest time one lane spends on one 4 KB block
max = 20000

[[goal]]
figure = "die_area_um2"            # the 800 MHz grade's lane outline, 146.88 x 120.96 um, kept
min = 17700
max = 17800
