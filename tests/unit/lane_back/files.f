../../models/fakeram_256x64.sv
../../models/ICGx1_ASAP7_75t_R.sv
../../../rtl/common/clock_gate.sv
../../../rtl/common/sram_256x64.sv
../../../rtl/lane/lane_relax.sv
../../../rtl/lane/lane_trace.sv
../../../rtl/lane/lane_emit.sv
tb_lane_back.sv
