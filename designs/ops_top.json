{
  "top": "ops_top",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x256.sv",
    "rtl/lane/lane_fill.sv",
    "rtl/lane/lane_window.sv",
    "rtl/lane/lane_hash.sv",
    "rtl/lane/lane_match.sv",
    "rtl/lane/lane_ring.sv",
    "rtl/lane/lane_ctrl.sv",
    "rtl/lane/lane_relax.sv",
    "rtl/lane/lane_trace.sv",
    "rtl/lane/lane_emit.sv",
    "rtl/lane/ops_lane.sv",
    "rtl/top/top_ingress.sv",
    "rtl/top/top_dispatch.sv",
    "rtl/top/top_ring.sv",
    "rtl/top/top_merge.sv",
    "rtl/top/top_egress.sv",
    "rtl/top/ops_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ops_tb",
    "files": [
      "tb/lz4_check.sv",
      "tb/ops_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload +case=workload +seed=1",
      "+test=worst +case=worst_equal +seed=2",
      "+test=worst +case=worst_random +seed=3",
      "+test=worst +case=worst_repeat +seed=4",
      "+test=backpressure +case=reuse +seed=5",
      "+test=reset +case=reset_pre +seed=6",
      "+test=check +case=stored +seed=7",
      "+test=check +case=config_packets +seed=8",
      "+test=check +case=overlap +seed=9",
      "+test=check +case=reuse +seed=10",
      "+test=idle_reset +case=reset_pre +seed=11",
      "+test=check +case=window_wait +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ops_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x256",
    "ops_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/ops_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
