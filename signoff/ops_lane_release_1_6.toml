include = "signoff/ops_lane.limits.toml"
design = "designs/ops_lane_release_1_6.json"

[files]
synth = "build/release_1_6/ops_lane/synth/ops_lane.v"
def = "build/release_1_6/ops_lane/final/ops_lane.def"
gds = "build/release_1_6/ops_lane/final/ops_lane.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/release_1_6/ops_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/release_1_6/ops_lane_shift.sdc"]

# PORT BUDGETS
# One set for all four placements, counted from the mean clock arrival at the lane's registers.
# They are release 1.2's but for seq_bytes and seq_credit, whose maximums leave 45 ps over the
# low-power revision's flat timing, and the ring, whose hop splits its cycle once between the
# driving lane, the channel and the receiving lane (runs/lane_budgets.rst). The entry for every port
# holds the loosest of the set, and each port's own entry tightens it.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.05, 0.31]
output_ns = [-0.01, 0.12]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "fill_valid"
modes = ["func"]
input_ns = [0.03, 0.75]

[[timing.port]]
name = "fill_data*"
modes = ["func"]
input_ns = [0.01, 0.75]

[[timing.port]]
name = "fill_credit"
modes = ["func"]
output_ns = [-0.04, 0.19]

[[timing.port]]
name = "seq_valid"
modes = ["func"]
output_ns = [-0.02, 0.75]

[[timing.port]]
name = "seq_data*"
modes = ["func"]
output_ns = [-0.06, 0.75]

[[timing.port]]
name = "seq_bytes*"
modes = ["func"]
output_ns = [-0.05, 0.18]

[[timing.port]]
name = "seq_last"
modes = ["func"]
output_ns = [-0.07, 0.75]

[[timing.port]]
name = "seq_credit"
modes = ["func"]
input_ns = [0.03, 0.32]

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.02, 0.70]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [-0.01, 0.815]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.03, 0.75]

# The scan inputs come from the top's own scan ports through the spine, so they carry the top's
# input delay and the spine's wires and buffers. The spine builds scan_en's tree for slew and load
# alone, because it switches only at the shift clock.
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.03, 1.15]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.03, 1.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.07, 0.75]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.05, 4.0]
output_ns = [-0.01, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "fill_valid"
modes = ["shift"]
input_ns = [0.03, 4.0]

[[timing.port]]
name = "fill_data*"
modes = ["shift"]
input_ns = [0.01, 4.0]

[[timing.port]]
name = "fill_credit"
modes = ["shift"]
output_ns = [-0.04, 4.0]

[[timing.port]]
name = "seq_valid"
modes = ["shift"]
output_ns = [-0.02, 4.0]

[[timing.port]]
name = "seq_data*"
modes = ["shift"]
output_ns = [-0.06, 4.0]

[[timing.port]]
name = "seq_bytes*"
modes = ["shift"]
output_ns = [-0.05, 4.0]

[[timing.port]]
name = "seq_last"
modes = ["shift"]
output_ns = [-0.07, 4.0]

[[timing.port]]
name = "seq_credit"
modes = ["shift"]
input_ns = [0.03, 4.0]

[[timing.port]]
name = "ring_in*"
modes = ["shift"]
input_ns = [0.02, 4.0]

[[timing.port]]
name = "ring_out*"
modes = ["shift"]
output_ns = [-0.01, 4.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.03, 4.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.03, 4.5]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.03, 4.5]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.07, 4.0]

# MEMORIES
# The kit's models OR each write into the old word, so the project's own models stand in RTL and netlist runs.
[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.sv"]

# The top's staging RAMs stand in the bench around the lane.
[[macro]]
name = "fakeram7_256x256"
model = ["tests/models/fakeram7_256x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after the first global placement"

# TOP-LEVEL TESTBENCH
# The lane also runs inside the whole engine, where the top's cases reach it through the spine. These
# runs count for coverage and mutants in ordinary runs, and a release counts the lane's own bench alone.
[[extra_bench]]
top = "ops_tb"
files = [
  "build/release_1_6/src/rtl/common/reset_sync.sv",
  "build/release_1_6/src/rtl/common/sram_256x256.sv",
  "build/release_1_6/src/rtl/top/top_ingress.sv",
  "build/release_1_6/src/rtl/top/top_dispatch.sv",
  "build/release_1_6/src/rtl/top/top_ring.sv",
  "build/release_1_6/src/rtl/top/top_merge.sv",
  "build/release_1_6/src/rtl/top/top_egress.sv",
  "build/release_1_6/src/rtl/top/ops_top.sv",
  "build/release_1_6/src/tb/lz4_check.sv",
  "build/release_1_6/src/tb/ops_tb.sv",
]
plusargs = [
  "+test=workload +case=workload +seed=1 +cases=build/release_1_6/src/tests/cases",
  "+test=worst +case=worst_equal +seed=2 +cases=build/release_1_6/src/tests/cases",
  "+test=worst +case=worst_random +seed=3 +cases=build/release_1_6/src/tests/cases",
  "+test=worst +case=worst_repeat +seed=4 +cases=build/release_1_6/src/tests/cases",
  "+test=backpressure +case=reuse +seed=5 +cases=build/release_1_6/src/tests/cases",
  "+test=reset +case=reset_pre +seed=6 +cases=build/release_1_6/src/tests/cases",
  "+test=check +case=stored +seed=7 +cases=build/release_1_6/src/tests/cases",
  "+test=check +case=config_packets +seed=8 +cases=build/release_1_6/src/tests/cases",
  "+test=check +case=overlap +seed=9 +cases=build/release_1_6/src/tests/cases",
  "+test=check +case=reuse +seed=10 +cases=build/release_1_6/src/tests/cases",
  "+test=idle_reset +case=reset_pre +seed=11 +cases=build/release_1_6/src/tests/cases",
  "+test=check +case=window_wait +seed=12 +cases=build/release_1_6/src/tests/cases",
]

# POWER GOAL
# A lane's share of the engine's goal, with the staging SRAMs and the spine as they stand.
[[goal]]
figure = "power_mw"
max = 31.5
