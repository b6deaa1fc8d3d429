{
  "top": "ops_lane",
  "files": [
    "build/release_1_6/src/rtl/common/clock_gate.sv",
    "build/release_1_6/src/rtl/common/sram_256x64.sv",
    "build/release_1_6/src/rtl/common/sram_256x128.sv",
    "build/release_1_6/src/rtl/lane/lane_fill.sv",
    "build/release_1_6/src/rtl/lane/lane_window.sv",
    "build/release_1_6/src/rtl/lane/lane_hash.sv",
    "build/release_1_6/src/rtl/lane/lane_match.sv",
    "build/release_1_6/src/rtl/lane/lane_ring.sv",
    "build/release_1_6/src/rtl/lane/lane_ctrl.sv",
    "build/release_1_6/src/rtl/lane/lane_relax.sv",
    "build/release_1_6/src/rtl/lane/lane_trace.sv",
    "build/release_1_6/src/rtl/lane/lane_emit.sv",
    "build/release_1_6/src/rtl/lane/ops_lane.sv"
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
    "sync": true
  },
  "bench": {
    "top": "lane_tb",
    "files": [
      "tests/lane_bench/lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload +case=lane_workload +seed=1",
      "+test=worst +case=lane_worst_equal +seed=2",
      "+test=worst +case=lane_worst_random +seed=3",
      "+test=worst +case=lane_worst_repeat +seed=4",
      "+test=stream +case=lane_stream +seed=5",
      "+test=slow +case=lane_windows +seed=6",
      "+test=backpressure +case=lane_backpressure +seed=7",
      "+test=reset +case=lane_reset +seed=8",
      "+test=config +case=lane_config +seed=9",
      "+test=chain +case=lane_chain +seed=10"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ops_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/release_1_6/ops_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
