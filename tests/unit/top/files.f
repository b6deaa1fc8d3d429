tests/models/fakeram7_256x256.sv
tests/models/ICGx1_ASAP7_75t_R.sv
rtl/common/clock_gate.sv
rtl/common/reset_sync.sv
rtl/common/sram_256x256.sv
rtl/top/top_ingress.sv
rtl/top/top_dispatch.sv
rtl/top/top_ring.sv
rtl/top/top_merge.sv
rtl/top/top_egress.sv
rtl/top/ops_top.sv
tests/unit/top/top_unit_pkg.sv
tests/unit/top/lane_standin.sv
tests/unit/top/tb_top_unit.sv
