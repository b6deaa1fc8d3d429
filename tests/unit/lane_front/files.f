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
tests/unit/lane_front/tb_lane_front.sv
