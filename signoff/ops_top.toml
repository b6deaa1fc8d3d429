include = "signoff/ops_top.limits.toml"
design = "designs/ops_top.json"

[files]
synth = "build/ops_top/synth/ops_top.v"
def = "build/ops_top/final/ops_top.def"
gds = "build/ops_top/final/ops_top.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ops_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ops_top_shift.sdc"]

# MEMORIES
# The kit's models OR each write into the old word, so the project's own models stand in RTL and netlist runs.
[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tests/models/fakeram7_256x256.sv"]

# LANE PARTITION
# Its GDS is the one that the lane's own sign-off run judged.
[[macro]]
name = "ops_lane"
lef = "build/ops_lane/views/ops_lane.lef"
gds = "build/ops_lane/final/ops_lane.gds"
lib = { slow = "build/ops_lane/views/ops_lane_SS.lib", typical = "build/ops_lane/views/ops_lane_TT.lib", fast = "build/ops_lane/views/ops_lane_FF.lib" }

# RESET
# The pin is asynchronous. It reaches only the two-flop synchronizer, and the design runs on its output.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "scan shift keeps the same synchronizer in the reset path"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after the first global placement"
