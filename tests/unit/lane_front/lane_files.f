rtl/common/clock_gate.sv
rtl/common/sram_256x64.sv
rtl/common/sram_256x128.sv
tests/models/ICGx1_ASAP7_75t_R.sv
tests/models/fakeram_256x64.sv
tests/models/fakeram_256x128.sv
rtl/lane/lane_fill.sv
rtl/lane/lane_window.sv
rtl/lane/lane_hash.sv
rtl/lane/lane_match.sv
rtl/lane/lane_ring.sv
rtl/lane/lane_ctrl.sv
rtl/lane/lane_relax.sv
rtl/lane/lane_trace.sv
rtl/lane/lane_emit.sv
rtl/lane/ops_lane.sv
tests/unit/lane_front/tb_ops_lane.sv
