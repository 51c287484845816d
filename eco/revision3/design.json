{
  "top": "lmu_top",
  "files": [
    "build/revision3/rtl/lmu_pkg.sv",
    "build/revision3/rtl/lmu_sync.sv",
    "build/revision3/rtl/lmu_reset_sync.sv",
    "build/revision3/rtl/lmu_clock_gate.sv",
    "build/revision3/rtl/lmu_sram.sv",
    "build/revision3/rtl/lmu_ring_node.sv",
    "build/revision3/rtl/lmu_sat_status.sv",
    "build/revision3/rtl/lmu_lane.sv",
    "build/revision3/rtl/lmu_slice.sv",
    "build/revision3/rtl/lmu_config_node.sv",
    "build/revision3/rtl/lmu_config_core.sv",
    "build/revision3/rtl/lmu_sequencer.sv",
    "build/revision3/rtl/lmu_column_node.sv",
    "build/revision3/rtl/lmu_finalizer.sv",
    "build/revision3/rtl/lmu_result_fifo.sv",
    "build/revision3/rtl/lmu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lmu_tb",
    "files": [
      "build/revision3/tb/lmu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=backpressure +seed=3",
      "+test=weights +seed=4",
      "+test=ring +seed=5",
      "+test=core_reset +seed=6",
      "+test=ring_reset +seed=7",
      "+test=extremes +seed=8",
      "+test=drain +seed=9",
      "+test=underflow +seed=10",
      "+test=revision +seed=11",
      "+test=short_resets +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/revision3/model/lmu_model.py",
  "macros": [
    "fakeram_256x64",
    "lmu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lmu_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_products_per_cycle",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Low area ASIC implementation of logarithm approximation for digital signal processing"
    ]
  }
}