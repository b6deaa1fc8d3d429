{
  "top": "ops_top",
  "files": [
    "build/release_1_6/src/rtl/common/clock_gate.sv",
    "build/release_1_6/src/rtl/common/reset_sync.sv",
    "build/release_1_6/src/rtl/common/sram_256x64.sv",
    "build/release_1_6/src/rtl/common/sram_256x128.sv",
    "build/release_1_6/src/rtl/common/sram_256x256.sv",
    "build/release_1_6/src/rtl/lane/lane_fill.sv",
    "build/release_1_6/src/rtl/lane/lane_window.sv",
    "build/release_1_6/src/rtl/lane/lane_hash.sv",
    "build/release_1_6/src/rtl/lane/lane_match.sv",
    "build/release_1_6/src/rtl/lane/lane_ring.sv",
    "build/release_1_6/src/rtl/lane/lane_ctrl.sv",
    "build/release_1_6/src/rtl/lane/lane_relax.sv",
    "build/release_1_6/src/rtl/lane/lane_trace.sv",
    "build/release_1_6/src/rtl/lane/lane_emit.sv",
    "build/release_1_6/src/rtl/lane/ops_lane.sv",
    "build/release_1_6/src/rtl/top/top_ingress.sv",
    "build/release_1_6/src/rtl/top/top_dispatch.sv",
    "build/release_1_6/src/rtl/top/top_ring.sv",
    "build/release_1_6/src/rtl/top/top_merge.sv",
    "build/release_1_6/src/rtl/top/top_egress.sv",
    "build/release_1_6/src/rtl/top/ops_top.sv"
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
      "build/release_1_6/src/tb/lz4_check.sv",
      "build/release_1_6/src/tb/ops_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/release_1_6/src/tests/cases"
    ],
    "plusargs": [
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
      "+test=check +case=window_wait +seed=12 +cases=build/release_1_6/src/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/release_1_6/src/model/ops_model.py",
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
      "constraints/release_1_6/ops_top_func.sdc"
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
